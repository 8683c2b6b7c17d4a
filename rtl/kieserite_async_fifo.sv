// Asynchronous FIFO

`default_nettype none

module kieserite_async_fifo #(
  parameter int WIDTH = 35
) (
  input  wire             test_mode,
  input  wire             wr_clk,
  input  wire             wr_rst_n,
  input  wire             wr_store_run,
  input  wire             wr_valid,
  input  wire [WIDTH-1:0] wr_data,
  output wire             wr_ready,
  output wire             wr_link,
  output wire             wr_run,
  input  wire             rd_clk,
  input  wire             rd_rst_n,
  output wire             rd_valid,
  output wire [WIDTH-1:0] rd_data,
  input  wire             rd_ready,
  output wire             rd_link,
  output wire             rd_run
);

  localparam int DEPTH = 16;
  localparam int PTR = 5;

  // Link state of both sides
  // A side comes up only after the other side has seen it down, and runs only after the other side has
  // also seen it up again. Both sides therefore clear their pointers between any reset and the next
  // transfer, however short the reset.
  logic wr_up;
  logic wr_peer_up;
  logic wr_seen_down;
  logic wr_sees_peer_down;
  logic rd_up;
  logic rd_peer_up;
  logic rd_seen_down;
  logic rd_sees_peer_down;

  kieserite_sync2 u_sync_wr_peer_up (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_up),
    .q     (wr_peer_up)
  );

  kieserite_sync2 u_sync_wr_seen_down (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_sees_peer_down),
    .q     (wr_seen_down)
  );

  kieserite_sync2 u_sync_rd_peer_up (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_up),
    .q     (rd_peer_up)
  );

  kieserite_sync2 u_sync_rd_seen_down (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_sees_peer_down),
    .q     (rd_seen_down)
  );

  assign wr_sees_peer_down = !wr_peer_up;
  assign rd_sees_peer_down = !rd_peer_up;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_up <= 1'b0;
    end else if (wr_seen_down) begin
      wr_up <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_up <= 1'b0;
    end else if (rd_seen_down) begin
      rd_up <= 1'b1;
    end
  end

  assign wr_link = wr_up && wr_peer_up;
  assign wr_run  = wr_link && !wr_seen_down;
  assign rd_link = rd_up && rd_peer_up;
  assign rd_run  = rd_link && !rd_seen_down;

  // Write pointer
  logic [PTR-1:0] wr_bin;
  logic [PTR-1:0] wr_gray;
  logic [PTR-1:0] rd_gray;
  logic [PTR-1:0] wr_bin_next;
  logic [PTR-1:0] wr_rd_gray;
  logic           wr_full;
  logic           wr_push;

  kieserite_sync3 #(.WIDTH(PTR)) u_sync_rd_pointer (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (wr_rd_gray)
  );

  // A write side that enters reset on clock edges drives wr_store_run low from its entry edge, through a
  // register that takes the same level as its reset tree at the same edge. The push, and with it every
  // entry's gate enable, is then held low by a timed path at each later edge, whatever the tree's clears
  // do to the pointer and the link state between edges, so no entry is written once the reset has begun.
  assign wr_full     = (wr_gray == {~wr_rd_gray[PTR-1:PTR-2], wr_rd_gray[PTR-3:0]});
  assign wr_ready    = wr_run && !wr_full && wr_store_run;
  assign wr_push     = wr_valid && wr_ready;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (!wr_run) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // Storage
  // The entries have no reset. A reset of the write side then leaves the words that the read side
  // may still take before it sees the reset intact. Each byte of an entry is clocked only in the
  // cycle that writes it, through a gate of its own that test_mode holds open; a gate then drives
  // its registers without a clock tree behind it.
  localparam int BYTES = (WIDTH + 7) / 8;

  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_write;

    assign entry_write = wr_push && (wr_bin[PTR-2:0] == (PTR-1)'(e));

    for (genvar b = 0; b < BYTES; b++) begin : g_byte
      localparam int LOW = 8 * b;
      localparam int BITS = (WIDTH - LOW < 8) ? WIDTH - LOW : 8;

      logic            byte_clk;
      logic [BITS-1:0] value;

      kieserite_clock_gate u_gate (
        .clk       (wr_clk),
        .enable    (entry_write),
        .test_en   (test_mode),
        .gated_clk (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        value <= wr_data[LOW +: BITS];
      end

      assign storage[e][LOW +: BITS] = value;
    end
  end

  // Read pointer
  logic [PTR-1:0] rd_bin;
  logic [PTR-1:0] rd_bin_next;
  logic [PTR-1:0] rd_wr_gray;
  logic           rd_pop;

  kieserite_sync3 #(.WIDTH(PTR)) u_sync_wr_pointer (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (rd_wr_gray)
  );

  assign rd_valid    = rd_run && (rd_gray != rd_wr_gray);
  assign rd_data     = storage[rd_bin[PTR-2:0]];
  assign rd_pop      = rd_valid && rd_ready;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (!rd_run) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule

`default_nettype wire
