// Output stream register

`default_nettype none

module kieserite_stream_out (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        run,
  input  wire        fifo_valid,
  input  wire [34:0] fifo_data,
  output wire        fifo_ready,
  output wire [31:0] m_axis_tdata,
  output wire        m_axis_tuser,
  output wire        m_axis_tlast,
  output wire        m_axis_tvalid,
  input  wire        m_axis_tready
);

  localparam logic [31:0] ABORT_WORD = 32'hFFFF_FFFF;

  logic        out_valid;
  logic [31:0] out_data;
  logic        out_user;
  logic        out_last;
  logic        open;
  logic        discard;
  logic        space;
  logic        word_first;
  logic        load;
  logic        abort;
  logic        cut;

  assign word_first = fifo_data[34];
  assign space      = !out_valid || m_axis_tready;

  // Take words, dropping those ahead of a first word
  assign fifo_ready = run && ((space && !cut) || (discard && !word_first));
  assign load       = run && fifo_valid && space && !cut && (!discard || word_first);

  // Close an open packet once the core side is gone
  // The cut is remembered, because the core side can be back before the held word is taken.
  assign abort = (cut || !run) && open && space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      out_user  <= 1'b0;
      out_last  <= 1'b0;
      open      <= 1'b0;
      discard   <= 1'b1;
      cut       <= 1'b0;
    end else begin
      if (load) begin
        out_valid <= 1'b1;
        out_data  <= fifo_data[31:0];
        out_user  <= fifo_data[33];
        out_last  <= fifo_data[32];
        open      <= !fifo_data[32];
        discard   <= 1'b0;
      end else if (abort) begin
        out_valid <= 1'b1;
        out_data  <= ABORT_WORD;
        out_user  <= 1'b1;
        out_last  <= 1'b1;
        open      <= 1'b0;
      end else if (m_axis_tready) begin
        out_valid <= 1'b0;
      end

      if (!run) begin
        discard <= 1'b1;
      end

      if (abort) begin
        cut <= 1'b0;
      end else if (!run && open) begin
        cut <= 1'b1;
      end
    end
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata  = out_data;
  assign m_axis_tuser  = out_user;
  assign m_axis_tlast  = out_last;

endmodule

`default_nettype wire
