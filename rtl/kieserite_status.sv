// Status packet builder

`default_nettype none

module kieserite_status #(
  parameter int PAGES = 1
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         done_valid,
  input  wire         done_slot,
  input  wire         done_load_page,
  input  wire         done_store_page,
  output wire         done_ready,
  input  wire         request_valid,
  output wire         request_ready,
  input  wire  [7:0]  completion_number,
  output wire         completion,
  input  wire         conflict,
  input  wire  [2:0]  conflict_bank,
  input  wire  [2:0]  conflict_requester,
  input  wire         framing_flag,
  input  wire         bad_command_flag,
  input  wire         slot_busy_flag,
  input  wire         feeder_busy_flag,
  input  wire         not_loaded_flag,
  input  wire         clash,
  input  wire  [2:0]  clash_tile,
  input  wire  [7:0]  drop_count,
  input  wire  [15:0] feeder_wait_count,
  input  wire  [15:0] discard_count,
  output wire         pkt_valid,
  output logic [31:0] pkt_data,
  output wire         pkt_last,
  input  wire         pkt_ready
);

  logic       pending;
  logic       answer;
  logic       slot;
  logic [7:0] number;
  logic [1:0] word_index;
  logic       take_done;
  logic       take_request;
  logic       word_taken;

  // Take one request at a time, completions first
  assign done_ready    = !pending;
  assign request_ready = !pending && !done_valid;
  assign take_done     = done_valid && done_ready;
  assign take_request  = request_valid && request_ready;
  assign completion    = take_done;
  assign word_taken    = pkt_valid && pkt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      answer     <= 1'b0;
      slot       <= 1'b0;
      number     <= '0;
      word_index <= '0;
    end else if (take_done) begin
      pending    <= 1'b1;
      answer     <= 1'b0;
      slot       <= done_slot;
      number     <= completion_number + 1'b1;
      word_index <= '0;
    end else if (take_request) begin
      pending    <= 1'b1;
      answer     <= 1'b1;
      slot       <= 1'b0;
      number     <= completion_number;
      word_index <= '0;
    end else if (word_taken) begin
      pending    <= (word_index != 2'd2);
      word_index <= word_index + 1'b1;
    end
  end

  // Keep the pages of the completed kernel
  // An answer to STATUS_REQ reports page 0 for both.
  logic [1:0] pages;

  if (PAGES > 1) begin : g_pages
    logic [1:0] pages_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pages_q <= '0;
      end else if (take_done) begin
        pages_q <= {done_store_page, done_load_page};
      end else if (take_request) begin
        pages_q <= '0;
      end
    end

    assign pages = pages_q;
  end else begin : g_pages
    assign pages = '0;
  end

  // Send the three words
  // Flags and counters are read as each word leaves, so the packet reports the latest values.
  always_comb begin
    case (word_index)
      2'd0: pkt_data = {4'hA, 1'b0, pages, slot, number, 7'b0, answer, 8'b0};
      2'd1: pkt_data = {drop_count, 5'b0, clash_tile, 2'b0, clash, not_loaded_flag, feeder_busy_flag, slot_busy_flag,
                        bad_command_flag, framing_flag, 1'b0, conflict_requester, conflict_bank, conflict};
      default: pkt_data = {discard_count, feeder_wait_count};
    endcase
  end

  assign pkt_valid = pending;
  assign pkt_last  = (word_index == 2'd2);

endmodule

`default_nettype wire
