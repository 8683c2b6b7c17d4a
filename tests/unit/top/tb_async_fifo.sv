// Asynchronous FIFO testbench

`timescale 1ns/1ps
`default_nettype none

module tb_async_fifo;

  logic clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic traffic = 1'b0;

  always #3.333 clk = ~clk;
  always #5.0 fabric_clk = ~fabric_clk;

  wire core_rst_n;
  wire core_run;
  wire stream_rst_n;
  logic hold = 1'b0;

  kieserite_core_reset_sync #(.SRAM_RUN(1'b1)) u_rst_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n),
    .sram_run  (core_run)
  );

  kieserite_reset_sync u_rst_sync_fabric (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (1'b0),
    .rst_n_out (stream_rst_n)
  );

  // One FIFO in each direction
  int ingress_errors;
  int ingress_received;
  int ingress_resumes;
  int egress_errors;
  int egress_received;
  int egress_resumes;
  int ingress_held;
  int egress_held;

  fifo_harness #(.NAME("ingress")) u_ingress (
    .wr_clk         (fabric_clk),
    .wr_rst_n       (stream_rst_n),
    .wr_store_run   (1'b1),
    .rd_clk         (clk),
    .rd_rst_n       (core_rst_n),
    .traffic        (traffic),
    .errors         (ingress_errors),
    .received       (ingress_received),
    .resumed_writes (ingress_resumes),
    .held_writes    (ingress_held)
  );

  fifo_harness #(.NAME("egress")) u_egress (
    .wr_clk         (clk),
    .wr_rst_n       (core_rst_n),
    .wr_store_run   (core_run && !hold),
    .rd_clk         (fabric_clk),
    .rd_rst_n       (stream_rst_n),
    .traffic        (traffic),
    .errors         (egress_errors),
    .received       (egress_received),
    .resumed_writes (egress_resumes),
    .held_writes    (egress_held)
  );

  int stall_errors = 0;

  // Pulse one reset for a random time
  task automatic pulse_core_reset(input real width);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(input real width);
    fabric_rst_n = 1'b0;
    #(width);
    fabric_rst_n = 1'b1;
  endtask

  initial begin
    int last_ingress;
    int last_egress;
    real width;

    $display("tb_async_fifo: start");
    #37;
    rst_n = 1'b1;
    #23;
    fabric_rst_n = 1'b1;
    traffic = 1'b1;
    #3000;
    $display("tb_async_fifo: steady traffic, ingress %0d words, egress %0d words", ingress_received, egress_received);

    // Reset each side alone in mid-traffic
    for (int round = 0; round < 40; round++) begin
      last_ingress = ingress_received;
      last_egress = egress_received;
      width = 0.5 + $urandom_range(0, 400) / 10.0;
      #($urandom_range(0, 97) / 10.0);
      case (round % 3)
        0: pulse_core_reset(width);
        1: pulse_fabric_reset(width);
        default: begin
          fork
            pulse_core_reset(width);
            begin
              #($urandom_range(0, 200) / 10.0);
              pulse_fabric_reset(width);
            end
          join
        end
      endcase
      #($urandom_range(800, 1600));
      if (ingress_received == last_ingress || egress_received == last_egress) begin
        $display("%t tb_async_fifo ERROR: traffic did not resume after round %0d", $time, round);
        stall_errors++;
      end
    end
    $display("tb_async_fifo: 40 reset rounds done, ingress %0d words, egress %0d words", ingress_received, egress_received);
    $display("tb_async_fifo: first-cycle writes checked: ingress %0d, egress %0d", ingress_resumes, egress_resumes);

    // Hold the egress write side's store run low alone, out of reset, in mid-traffic
    for (int round = 0; round < 20; round++) begin
      last_egress = egress_received;
      @(negedge clk);
      hold = 1'b1;
      repeat ($urandom_range(1, 12)) @(negedge clk);
      hold = 1'b0;
      #($urandom_range(200, 400));
      if (egress_received == last_egress) begin
        $display("%t tb_async_fifo ERROR: egress traffic did not resume after hold %0d", $time, round);
        stall_errors++;
      end
    end
    $display("tb_async_fifo: 20 store-run holds done, %0d held write cycles checked, egress %0d words",
             egress_held, egress_received);

    if (ingress_errors + egress_errors + stall_errors != 0 || ingress_resumes < 40 || egress_resumes < 40
        || egress_held < 20 || ingress_held != 0) begin
      $fatal(1, "tb_async_fifo: FAIL (%0d errors)", ingress_errors + egress_errors + stall_errors);
    end
    $display("tb_async_fifo: PASS");
    $finish;
  end

endmodule

`default_nettype wire
