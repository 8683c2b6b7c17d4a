// Input packet parser

`default_nettype none

module kieserite_packet_parser (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        flush,
  input  wire        in_valid,
  input  wire [34:0] in_word,
  output logic       in_ready,
  output logic       feed_valid,
  output wire [31:0] feed_data,
  output wire        feed_last,
  input  wire        feed_ready,
  input  wire        feeder_idle,
  output logic       cmd_valid,
  output wire [31:0] cmd_data,
  output logic       cmd_header,
  output logic       cmd_done,
  output wire [8:0]  cmd_index,
  input  wire        cmd_ready,
  output logic       cmd_abort,
  output logic       framing_error,
  output logic       bad_command
);

  typedef enum logic [1:0] {
    WAIT_HEADER,
    DATA,
    CONFIG,
    SKIP
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [9:0]  remaining;
  logic [9:0]  remaining_next;
  logic [8:0]  index;
  logic [8:0]  index_next;
  logic [31:0] word;
  logic        first;
  logic        configuration;
  logic        last;

  assign word          = in_word[31:0];
  assign last          = in_word[32];
  assign configuration = in_word[33];
  assign first         = in_word[34];

  assign feed_data = word;
  assign feed_last = last;
  assign cmd_data  = word;
  assign cmd_index = index;

  // Decode the header
  logic       known;
  logic [9:0] length;

  always_comb begin
    known  = 1'b1;
    length = '0;
    case (word[31:28])
      4'h1: length = {1'b0, word[20:12]} + 10'd1;
      4'h2: length = {5'b0, word[12:8]} + 10'd1;
      4'h3: length = 10'd1;
      4'h4: length = 10'd0;
      4'h5: length = 10'd0;
      4'h6: length = 10'd3;
      4'h7: length = 10'd3;
      4'h8: length = 10'd0;
      4'h9: length = 10'd0;
      default: known = 1'b0;
    endcase
  end

  // Frame the packets
  always_comb begin
    state_next     = state;
    remaining_next = remaining;
    index_next     = index;
    in_ready       = 1'b0;
    feed_valid     = 1'b0;
    cmd_valid      = 1'b0;
    cmd_header     = 1'b0;
    cmd_done       = 1'b0;
    cmd_abort      = 1'b0;
    framing_error  = 1'b0;
    bad_command    = 1'b0;

    if (flush) begin
      cmd_abort  = (state == CONFIG);
      state_next = WAIT_HEADER;
    end else if (in_valid) begin
      case (state)
        WAIT_HEADER: begin
          if (cmd_ready) begin
            if (!first) begin
              in_ready      = 1'b1;
              framing_error = 1'b1;
            end else if (!configuration) begin
              feed_valid = 1'b1;
              in_ready   = feed_ready;
              if (feed_ready && !last) begin
                state_next = DATA;
              end
            end else if (!known) begin
              in_ready    = 1'b1;
              bad_command = 1'b1;
              if (!last) begin
                state_next = SKIP;
              end
            end else if (feeder_idle) begin
              in_ready = 1'b1;
              if (length == 10'd0) begin
                if (last) begin
                  cmd_valid  = 1'b1;
                  cmd_header = 1'b1;
                  cmd_done   = 1'b1;
                end else begin
                  framing_error = 1'b1;
                  state_next    = SKIP;
                end
              end else if (last) begin
                // Pass the header on and abort it at once, so that its slot is left as a cut
                // packet leaves it.
                cmd_valid     = 1'b1;
                cmd_header    = 1'b1;
                cmd_abort     = 1'b1;
                framing_error = 1'b1;
              end else begin
                cmd_valid      = 1'b1;
                cmd_header     = 1'b1;
                remaining_next = length;
                index_next     = '0;
                state_next     = CONFIG;
              end
            end
          end
        end

        DATA: begin
          if (first) begin
            framing_error = 1'b1;
            state_next    = WAIT_HEADER;
          end else begin
            feed_valid = 1'b1;
            in_ready   = feed_ready;
            if (feed_ready && last) begin
              state_next = WAIT_HEADER;
            end
          end
        end

        CONFIG: begin
          if (first) begin
            cmd_abort     = 1'b1;
            framing_error = 1'b1;
            state_next    = WAIT_HEADER;
          end else if (remaining == 10'd1 && !last) begin
            in_ready      = 1'b1;
            cmd_abort     = 1'b1;
            framing_error = 1'b1;
            state_next    = SKIP;
          end else if (remaining != 10'd1 && last) begin
            in_ready      = 1'b1;
            cmd_abort     = 1'b1;
            framing_error = 1'b1;
            state_next    = WAIT_HEADER;
          end else begin
            cmd_valid = 1'b1;
            cmd_done  = last;
            in_ready  = cmd_ready;
            if (cmd_ready) begin
              remaining_next = remaining - 1'b1;
              index_next     = index + 1'b1;
              if (last) begin
                state_next = WAIT_HEADER;
              end
            end
          end
        end

        SKIP: begin
          if (first) begin
            state_next = WAIT_HEADER;
          end else begin
            in_ready = 1'b1;
            if (last) begin
              state_next = WAIT_HEADER;
            end
          end
        end

        default: state_next = WAIT_HEADER;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= WAIT_HEADER;
      remaining <= '0;
      index     <= '0;
    end else begin
      state     <= state_next;
      remaining <= remaining_next;
      index     <= index_next;
    end
  end

endmodule

`default_nettype wire
