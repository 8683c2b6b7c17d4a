// Context loader

`default_nettype none

module kieserite_loader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire         slot,
  output wire         done,
  output wire         read_en,
  output wire         read_slot,
  output wire [8:0]   read_addr,
  input  wire [31:0]  read_data,
  output logic [45:0] beat,
  input  wire         beat_ready
);

  localparam int PAIR_WORDS = 5;
  localparam int PAIR_BEATS = 6;
  localparam int READ_LATENCY = 2;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    EMIT
  } state_t;

  state_t       state;
  logic         load_slot;
  logic [8:0]   word_addr;
  logic [2:0]   issued;
  logic [2:0]   returned;
  logic [READ_LATENCY-1:0] in_flight;
  logic [159:0] pair;
  logic [2:0]   beat_index;
  logic         last_pair;
  logic         beat_taken;
  logic [3:0]   pe;
  logic [2:0]   pair_number;

  assign read_en    = (state == READ) && (issued != 3'(PAIR_WORDS));
  assign read_slot  = load_slot;
  assign read_addr  = word_addr;
  assign beat_taken = (state == EMIT) && beat_ready;
  assign last_pair  = (pe == 4'd11) && (pair_number == 3'd7);
  assign done       = beat_taken && beat_index == 3'(PAIR_BEATS - 1) && last_pair;

  // Read the five words of an entry pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      pair      <= '0;
    end else begin
      in_flight <= {in_flight[READ_LATENCY-2:0], read_en};
      if (in_flight[READ_LATENCY-1]) begin
        pair <= {read_data, pair[159:32]};
      end
    end
  end

  // Walk the pairs of all PEs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      load_slot   <= 1'b0;
      word_addr   <= '0;
      issued      <= '0;
      returned    <= '0;
      beat_index  <= '0;
      pe          <= '0;
      pair_number <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            load_slot   <= slot;
            word_addr   <= '0;
            issued      <= '0;
            returned    <= '0;
            pe          <= '0;
            pair_number <= '0;
            state       <= READ;
          end
        end
        READ: begin
          if (read_en) begin
            issued    <= issued + 1'b1;
            word_addr <= word_addr + 1'b1;
          end
          if (in_flight[READ_LATENCY-1]) begin
            returned <= returned + 1'b1;
          end
          if (in_flight[READ_LATENCY-1] && returned == 3'(PAIR_WORDS - 1)) begin
            beat_index <= '0;
            state      <= EMIT;
          end
        end
        EMIT: begin
          if (beat_taken && beat_index == 3'(PAIR_BEATS - 1)) begin
            issued      <= '0;
            returned    <= '0;
            pair_number <= pair_number + 1'b1;
            if (pair_number == 3'd7) begin
              pe <= pe + 1'b1;
            end
            state <= last_pair ? IDLE : READ;
          end else if (beat_taken) begin
            beat_index <= beat_index + 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Form the beats of the pair
  // Words 40n + 5p to 40n + 5p + 4 hold entries 2p and 2p + 1 of PE n, which is row n[0] of tile n / 2.
  logic [3:0]  entry;
  logic [2:0]  kind;
  logic [31:0] data;

  assign entry = {pair_number, beat_index >= 3'd3};

  always_comb begin
    kind = 3'd0;
    data = '0;
    case (beat_index)
      3'd0: begin
        kind = 3'd0;
        data = pair[31:0];
      end
      3'd1: begin
        kind = 3'd1;
        data = pair[63:32];
      end
      3'd2: begin
        kind = 3'd2;
        data = {19'd0, pair[76:64]};
      end
      3'd3: begin
        kind = 3'd0;
        data = pair[111:80];
      end
      3'd4: begin
        kind = 3'd1;
        data = pair[143:112];
      end
      3'd5: begin
        kind = 3'd2;
        data = {19'd0, pair[156:144]};
      end
      default: begin
        kind = 3'd0;
        data = '0;
      end
    endcase
  end

  always_comb begin
    beat = '0;
    if (state == EMIT) begin
      beat = {1'b1, kind, pe[3:1], 2'b0, pe[0], entry, data};
    end
  end

endmodule

`default_nettype wire
