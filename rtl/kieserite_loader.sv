// Context loader

`default_nettype none

module kieserite_loader #(
  parameter bit PIPELINED = 1'b0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         start,
  input  wire         slot,
  output wire         done,
  output wire         read_en,
  output wire         read_slot,
  output wire [8:0]   read_addr,
  input  wire [31:0]  read_data,
  input  wire [31:0]  compare_data,
  input  wire         compare_lost,
  input  wire         other_loaded,
  output wire         other_match,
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

  assign beat_taken = (state == EMIT) && beat_ready;
  assign last_pair  = (pe == 4'd11) && (pair_number == 3'd7);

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

  // Drive the ports from the serial loader or from the pipelined one
  // The serial loader's registers stand at module scope and not in a branch of their own, because
  // their names are part of release 1.4's netlist. With PIPELINED set they drive nothing.
  if (!PIPELINED) begin : g_serial_ports
    assign read_en     = (state == READ) && (issued != 3'(PAIR_WORDS));
    assign read_slot   = load_slot;
    assign read_addr   = word_addr;
    assign done        = beat_taken && beat_index == 3'(PAIR_BEATS - 1) && last_pair;
    assign other_match = 1'b0;

    always_comb begin
      beat = '0;
      if (state == EMIT) begin
        beat = {1'b1, kind, pe[3:1], 2'b0, pe[0], entry, data};
      end
    end
  end

  // Pipelined loader
  // The pair register is refilled word by word. A word of the next pair is read once the last beat
  // that uses its place has left, so the reads never depend on the chain's ready in their own
  // cycle, and a stalled beat holds only the reads behind it.
  if (PIPELINED) begin : g_pipelined
    localparam int PAIRS = 96;

    logic         active;
    logic         fetch_slot;
    logic [8:0]   fetch_addr;
    logic [2:0]   fetch_word;
    logic [6:0]   fetch_pair;
    logic [6:0]   emit_pair;
    logic [2:0]   emit_beat;
    logic [1:0]   flight_valid;
    logic [2:0]   flight_word [2];
    logic [31:0]  word_q [PAIR_WORDS];
    logic [PAIR_WORDS-1:0] word_free;
    logic [PAIR_WORDS-1:0] word_full;
    logic [PAIR_WORDS-1:0] word_needed;
    logic [PAIR_WORDS-1:0] word_released;
    logic         match;
    logic         fetch;
    logic         emit_ready;
    logic         emit_taken;
    logic         emit_last;
    logic         last_beat;
    logic [45:0]  chain_beat;

    // Map each beat to the words that it uses and the word that it uses last
    always_comb begin
      word_needed   = '0;
      word_released = '0;
      case (emit_beat)
        3'd0: begin
          word_needed   = 5'b00001;
          word_released = 5'b00001;
        end
        3'd1: begin
          word_needed   = 5'b00010;
          word_released = 5'b00010;
        end
        3'd2: word_needed = 5'b00100;
        3'd3: begin
          word_needed   = 5'b01100;
          word_released = 5'b00100;
        end
        3'd4: begin
          word_needed   = 5'b11000;
          word_released = 5'b01000;
        end
        3'd5: begin
          word_needed   = 5'b10000;
          word_released = 5'b10000;
        end
        default: word_needed = '0;
      endcase
    end

    assign emit_ready = active && (word_needed & ~word_full) == '0;
    assign emit_taken = emit_ready && beat_ready;
    assign emit_last  = emit_taken && emit_beat == 3'(PAIR_BEATS - 1);
    assign last_beat  = emit_last && emit_pair == 7'(PAIRS - 1);
    assign fetch      = active && fetch_pair != 7'(PAIRS) && word_free[fetch_word];

    // Issue the reads of both slots
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active     <= 1'b0;
        fetch_slot <= 1'b0;
        fetch_addr <= '0;
        fetch_word <= '0;
        fetch_pair <= '0;
      end else if (start) begin
        active     <= 1'b1;
        fetch_slot <= slot;
        fetch_addr <= '0;
        fetch_word <= '0;
        fetch_pair <= '0;
      end else begin
        if (last_beat) begin
          active <= 1'b0;
        end
        if (fetch) begin
          fetch_addr <= fetch_addr + 1'b1;
          fetch_word <= (fetch_word == 3'(PAIR_WORDS - 1)) ? 3'd0 : fetch_word + 1'b1;
        end
        if (fetch && fetch_word == 3'(PAIR_WORDS - 1)) begin
          fetch_pair <= fetch_pair + 1'b1;
        end
      end
    end

    // Track the words in flight, held and free
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flight_valid   <= '0;
        flight_word[0] <= '0;
        flight_word[1] <= '0;
      end else begin
        flight_valid   <= {flight_valid[0], fetch};
        flight_word[0] <= fetch_word;
        flight_word[1] <= flight_word[0];
      end
    end

    for (genvar w = 0; w < PAIR_WORDS; w++) begin : g_word
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_q[w] <= '0;
        end else if (flight_valid[1] && flight_word[1] == 3'(w)) begin
          word_q[w] <= read_data;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_free[w] <= 1'b0;
          word_full[w] <= 1'b0;
        end else if (start) begin
          word_free[w] <= 1'b1;
          word_full[w] <= 1'b0;
        end else begin
          if (fetch && fetch_word == 3'(w)) begin
            word_free[w] <= 1'b0;
          end else if (emit_taken && word_released[w]) begin
            word_free[w] <= 1'b1;
          end
          if (flight_valid[1] && flight_word[1] == 3'(w)) begin
            word_full[w] <= 1'b1;
          end else if (emit_taken && word_released[w]) begin
            word_full[w] <= 1'b0;
          end
        end
      end
    end

    // Compare the other slot's words
    // The comparison of a word is registered before it reaches the match bit, because the two read
    // selects fan out across both SRAM columns of the context banks.
    logic word_valid;
    logic word_equal;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_valid <= 1'b0;
        word_equal <= 1'b0;
      end else begin
        word_valid <= flight_valid[1];
        word_equal <= read_data == compare_data;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        match <= 1'b0;
      end else if (start) begin
        match <= 1'b1;
      end else if (active) begin
        if (!other_loaded || (fetch && compare_lost)) begin
          match <= 1'b0;
        end else if (word_valid && !word_equal) begin
          match <= 1'b0;
        end
      end
    end

    // Send one beat a cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        emit_pair <= '0;
        emit_beat <= '0;
      end else if (start) begin
        emit_pair <= '0;
        emit_beat <= '0;
      end else if (emit_last) begin
        emit_pair <= emit_pair + 1'b1;
        emit_beat <= '0;
      end else if (emit_taken) begin
        emit_beat <= emit_beat + 1'b1;
      end
    end

    // Form the beat from the held words
    logic [159:0] emit_q;
    logic [3:0]   emit_pe;
    logic [3:0]   emit_entry;
    logic [2:0]   emit_kind;
    logic [31:0]  emit_data;

    assign emit_q     = {word_q[4], word_q[3], word_q[2], word_q[1], word_q[0]};
    assign emit_pe    = emit_pair[6:3];
    assign emit_entry = {emit_pair[2:0], emit_beat >= 3'd3};

    always_comb begin
      emit_kind = 3'd0;
      emit_data = '0;
      case (emit_beat)
        3'd0: begin
          emit_kind = 3'd0;
          emit_data = emit_q[31:0];
        end
        3'd1: begin
          emit_kind = 3'd1;
          emit_data = emit_q[63:32];
        end
        3'd2: begin
          emit_kind = 3'd2;
          emit_data = {19'd0, emit_q[76:64]};
        end
        3'd3: begin
          emit_kind = 3'd0;
          emit_data = emit_q[111:80];
        end
        3'd4: begin
          emit_kind = 3'd1;
          emit_data = emit_q[143:112];
        end
        3'd5: begin
          emit_kind = 3'd2;
          emit_data = {19'd0, emit_q[156:144]};
        end
        default: begin
          emit_kind = 3'd0;
          emit_data = '0;
        end
      endcase
    end

    always_comb begin
      chain_beat = '0;
      if (emit_ready) begin
        chain_beat = {1'b1, emit_kind, emit_pe[3:1], 2'b0, emit_pe[0], emit_entry, emit_data};
      end
    end

    assign read_en     = fetch;
    assign read_slot   = fetch_slot;
    assign read_addr   = fetch_addr;
    assign done        = last_beat;
    assign other_match = match;
    assign beat        = chain_beat;
  end

endmodule

`default_nettype wire
