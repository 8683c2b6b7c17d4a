// FIFO traffic and checks for one direction

`timescale 1ns/1ps
`default_nettype none

module fifo_harness #(
  parameter string NAME = "fifo"
) (
  input  wire wr_clk,
  input  wire wr_rst_n,
  input  wire wr_store_run,
  input  wire rd_clk,
  input  wire rd_rst_n,
  input  wire traffic,
  output int  errors,
  output int  received,
  output int  resumed_writes,
  output int  held_writes
);

  wire        wr_ready;
  wire        wr_link;
  wire        wr_run;
  wire        rd_valid;
  wire [34:0] rd_data;
  wire        rd_link;
  wire        rd_run;
  logic       wr_valid;
  logic [34:0] wr_data;
  logic       rd_ready;

  kieserite_async_fifo #(.WIDTH(35)) dut (
    .test_mode (1'b0),
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_store_run (wr_store_run),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .wr_ready (wr_ready),
    .wr_link  (wr_link),
    .wr_run   (wr_run),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .rd_ready (rd_ready),
    .rd_link  (rd_link),
    .rd_run   (rd_run)
  );

  initial begin
    errors = 0;
    received = 0;
    resumed_writes = 0;
    held_writes = 0;
  end

  // Write numbered words
  // Valid is held high while the writer is stopped and in its first running cycle, so a transfer is due
  // in that cycle. The word number changes with a nonblocking update to avoid a race with the FIFO.
  int unsigned sequence_number = 0;
  int unsigned first_after_resume = 0;
  logic        wr_run_prev = 1'b0;
  logic        coin_wr = 1'b0;

  always @(negedge wr_clk) begin
    coin_wr = ($urandom_range(0, 9) < 7);
    wr_valid = traffic && (coin_wr || !wr_run || !wr_run_prev);
  end

  assign wr_data = {3'b0, sequence_number};

  always @(posedge wr_clk) begin
    if (wr_run && !wr_run_prev) begin
      first_after_resume = sequence_number;
      if (traffic) begin
        resumed_writes++;
        if (!(wr_valid && wr_ready)) begin
          $display("%t %s ERROR: no transfer in the first running write cycle", $time, NAME);
          errors++;
        end
      end
    end
    // While wr_store_run is low, no word may be taken
    if (!wr_store_run && wr_run && wr_valid) begin
      held_writes++;
      if (wr_ready) begin
        $display("%t %s ERROR: word taken while wr_store_run is low", $time, NAME);
        errors++;
      end
    end
    if (wr_valid && wr_ready) begin
      sequence_number <= sequence_number + 1;
    end
    wr_run_prev <= wr_run;
  end

  // Read and compare
  int unsigned expected = 0;
  logic        rd_stopped = 1'b1;
  logic        coin_rd = 1'b0;

  always @(negedge rd_clk) begin
    coin_rd = ($urandom_range(0, 9) < 8);
    rd_ready = coin_rd;
  end

  always @(posedge rd_clk) begin
    if (!rd_run) begin
      rd_stopped = 1'b1;
    end else if (rd_valid && rd_ready) begin
      if (rd_stopped) begin
        expected = first_after_resume;
        rd_stopped = 1'b0;
      end
      if (rd_data[31:0] != expected) begin
        $display("%t %s ERROR: read word %0d, expected %0d", $time, NAME, rd_data[31:0], expected);
        errors++;
      end
      expected = rd_data[31:0] + 1;
      received++;
    end
  end

  // Watch the synchronized pointers
  // While a side runs, the pointer it sees from the other side may only move forward, by at most the
  // number of source edges in one destination cycle (two).
  logic [4:0] rd_seen_prev = '0;
  logic [4:0] wr_seen_prev = '0;
  logic       rd_run_prev = 1'b0;
  logic       wr_run_prev2 = 1'b0;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  always @(posedge rd_clk) begin
    logic [4:0] step;
    step = gray_to_binary(dut.rd_wr_gray) - gray_to_binary(rd_seen_prev);
    if (rd_run && rd_run_prev && step > 5'd2) begin
      $display("%t %s ERROR: write pointer seen at the read side jumped by %0d", $time, NAME, step);
      errors++;
    end
    rd_seen_prev = dut.rd_wr_gray;
    rd_run_prev = rd_run;
  end

  always @(posedge wr_clk) begin
    logic [4:0] step;
    step = gray_to_binary(dut.wr_rd_gray) - gray_to_binary(wr_seen_prev);
    if (wr_run && wr_run_prev2 && step > 5'd2) begin
      $display("%t %s ERROR: read pointer seen at the write side jumped by %0d", $time, NAME, step);
      errors++;
    end
    wr_seen_prev = dut.wr_rd_gray;
    wr_run_prev2 = wr_run;
  end

endmodule

`default_nettype wire
