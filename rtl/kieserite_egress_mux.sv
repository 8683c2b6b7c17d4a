// Output packet multiplexer

`default_nettype none

module kieserite_egress_mux (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        status_valid,
  input  wire [31:0] status_data,
  input  wire        status_last,
  output wire        status_ready,
  input  wire        data_valid,
  input  wire [31:0] data_data,
  input  wire        data_last,
  output wire        data_ready,
  output wire        fifo_valid,
  output wire [34:0] fifo_data,
  input  wire        fifo_ready
);

  typedef enum logic [1:0] {
    BOUNDARY,
    STATUS,
    DATA
  } owner_t;

  owner_t owner;
  logic   pick_status;
  logic   pick_data;
  logic   word_last;
  logic   transfer;

  // Choose the source, status first at a boundary
  assign pick_status = (owner == STATUS) || (owner == BOUNDARY && status_valid);
  assign pick_data   = (owner == DATA) || (owner == BOUNDARY && !status_valid);

  assign fifo_valid   = pick_status ? status_valid : (pick_data && data_valid);
  assign word_last    = pick_status ? status_last : data_last;
  assign fifo_data    = {owner == BOUNDARY, pick_status, word_last, pick_status ? status_data : data_data};
  assign status_ready = pick_status && fifo_ready;
  assign data_ready   = pick_data && fifo_ready;
  assign transfer     = fifo_valid && fifo_ready;

  // Hold the source until its last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= BOUNDARY;
    end else if (transfer && word_last) begin
      owner <= BOUNDARY;
    end else if (transfer) begin
      owner <= pick_status ? STATUS : DATA;
    end
  end

endmodule

`default_nettype wire
