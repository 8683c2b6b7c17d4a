// Input stream interface

`default_nettype none

module kieserite_stream_in (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [31:0] s_axis_tdata,
  input  wire        s_axis_tuser,
  input  wire        s_axis_tlast,
  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,
  input  wire        link,
  input  wire        run,
  output wire        fifo_valid,
  output wire [34:0] fifo_data,
  input  wire        fifo_ready
);

  localparam logic [3:0] HOLD_CYCLES = 4'd8;

  // Count the hold-off after both resets
  logic [3:0] hold_count;
  logic       open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (!link) begin
      hold_count <= '0;
    end else if (hold_count != HOLD_CYCLES) begin
      hold_count <= hold_count + 1'b1;
    end
  end

  assign s_axis_tready = run && (hold_count == HOLD_CYCLES) && fifo_ready;

  // Mark the first word of each packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (s_axis_tvalid && s_axis_tready) begin
      open <= !s_axis_tlast;
    end
  end

  assign fifo_valid = s_axis_tvalid && run && (hold_count == HOLD_CYCLES);
  assign fifo_data  = {!open, s_axis_tuser, s_axis_tlast, s_axis_tdata};

endmodule

`default_nettype wire
