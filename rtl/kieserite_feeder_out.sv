// Egress feeder

`default_nettype none

module kieserite_feeder_out #(
  parameter int PAGES = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        arm,
  input  wire [10:0] base,
  input  wire [10:0] stride0,
  input  wire [10:0] stride1,
  input  wire [10:0] stride2,
  input  wire [10:0] count0,
  input  wire [10:0] count1,
  input  wire [10:0] count2,
  input  wire        page,
  output wire        busy,
  output wire        reads_pending,
  output wire        reads_page,
  output wire        mem_req_valid,
  output wire [10:0] mem_req_addr,
  output wire        mem_req_page,
  input  wire        mem_grant,
  input  wire [31:0] mem_rdata,
  input  wire        mem_rdata_valid,
  output wire        pkt_valid,
  output wire [31:0] pkt_data,
  output wire        pkt_last,
  input  wire        pkt_ready
);

  localparam int DEPTH = 4;

  // Hold the pattern
  logic [10:0] base_q;
  logic [10:0] stride0_q;
  logic [10:0] stride1_q;
  logic [10:0] stride2_q;
  logic [10:0] count0_q;
  logic [10:0] count1_q;
  logic [10:0] count2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q <= '0;
      stride0_q <= '0;
      stride1_q <= '0;
      stride2_q <= '0;
      count0_q <= '0;
      count1_q <= '0;
      count2_q <= '0;
    end else if (arm) begin
      base_q <= base;
      stride0_q <= stride0;
      stride1_q <= stride1;
      stride2_q <= stride2;
      count0_q <= count0;
      count1_q <= count1;
      count2_q <= count2;
    end
  end

  // Generate the addresses
  logic        starting_q;
  logic        active_q;
  logic        issue;
  logic [10:0] pattern_addr;
  logic        pattern_last;

  kieserite_agu #(.WIDTH(11)) u_agu (
    .clk     (clk),
    .rst_n   (rst_n),
    .init    (starting_q),
    .step    (issue),
    .base    (base_q),
    .stride0 (stride0_q),
    .stride1 (stride1_q),
    .stride2 (stride2_q),
    .count0  (count0_q),
    .count1  (count1_q),
    .count2  (count2_q),
    .addr    (pattern_addr),
    .last    (pattern_last)
  );

  // Issue a read only when the buffer has room for it
  // A slot is reserved from issue until its word leaves the buffer, so read data is never refused.
  logic       req_valid_q;
  logic [10:0] req_addr_q;
  logic       req_last_q;
  logic [2:0] reserved_q;
  logic       grant;
  logic       pop;

  assign grant = req_valid_q && mem_grant;
  assign issue = active_q && (!req_valid_q || mem_grant) && (reserved_q < 3'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starting_q <= 1'b0;
      active_q <= 1'b0;
      req_valid_q <= 1'b0;
      req_addr_q <= '0;
      req_last_q <= 1'b0;
    end else begin
      starting_q <= arm;
      if (starting_q) begin
        active_q <= 1'b1;
      end else if (issue && pattern_last) begin
        active_q <= 1'b0;
      end

      if (issue) begin
        req_valid_q <= 1'b1;
        req_addr_q <= pattern_addr;
        req_last_q <= pattern_last;
      end else if (grant) begin
        req_valid_q <= 1'b0;
      end
    end
  end

  assign mem_req_valid = req_valid_q;
  assign mem_req_addr = req_addr_q;

  // Count reserved slots and reads in flight
  logic [2:0] inflight_q;
  logic       final_granted_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= '0;
      inflight_q <= '0;
      final_granted_q <= 1'b0;
    end else begin
      reserved_q <= reserved_q + 3'(issue) - 3'(pop);
      inflight_q <= inflight_q + 3'(grant) - 3'(mem_rdata_valid);
      if (starting_q) begin
        final_granted_q <= 1'b0;
      end else if (grant && req_last_q) begin
        final_granted_q <= 1'b1;
      end
    end
  end

  // Buffer the read data in order
  logic [31:0] buffer_data_q [DEPTH];
  logic [DEPTH-1:0] buffer_last_q;
  logic [2:0]  write_ptr_q;
  logic [2:0]  read_ptr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        buffer_data_q[i] <= '0;
      end
      buffer_last_q <= '0;
      write_ptr_q <= '0;
      read_ptr_q <= '0;
    end else begin
      if (mem_rdata_valid) begin
        buffer_data_q[write_ptr_q[1:0]] <= mem_rdata;
        buffer_last_q[write_ptr_q[1:0]] <= final_granted_q && (inflight_q == 3'd1);
        write_ptr_q <= write_ptr_q + 3'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 3'd1;
      end
    end
  end

  assign pkt_valid = write_ptr_q != read_ptr_q;
  assign pkt_data = buffer_data_q[read_ptr_q[1:0]];
  assign pkt_last = buffer_last_q[read_ptr_q[1:0]];
  assign pop = pkt_valid && pkt_ready;

  assign busy = starting_q || active_q || (reserved_q != 3'd0);

  // Hold the page with the pattern
  // Reads remain to be issued from the arm pulse until the last one is granted. In the cycle of the
  // pulse the new page is still at the input.
  if (PAGES > 1) begin : g_page
    logic page_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        page_q <= 1'b0;
      end else if (arm) begin
        page_q <= page;
      end
    end

    assign mem_req_page = page_q;
    assign reads_pending = arm || starting_q || active_q || req_valid_q;
    assign reads_page = arm ? page : page_q;
  end else begin : g_page
    assign mem_req_page = 1'b0;
    assign reads_pending = 1'b0;
    assign reads_page = 1'b0;
  end

endmodule

`default_nettype wire
