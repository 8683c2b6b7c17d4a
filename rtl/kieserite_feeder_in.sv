// Ingress feeder

`default_nettype none

module kieserite_feeder_in #(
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
  output wire        armed,
  input  wire        word_valid,
  input  wire [31:0] word_data,
  input  wire        word_last,
  output wire        word_ready,
  output wire        discard,
  output wire        idle,
  output wire        mem_req_valid,
  output wire [10:0] mem_req_addr,
  output wire [31:0] mem_req_data,
  output wire        mem_req_page,
  input  wire        mem_grant
);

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
  logic        take;
  logic [10:0] pattern_addr;
  logic        pattern_last;

  kieserite_agu #(.WIDTH(11)) u_agu (
    .clk     (clk),
    .rst_n   (rst_n),
    .init    (starting_q),
    .step    (take),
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

  // Accept or discard the words
  // The generator loads in the cycle after arm, so words are held back for that cycle.
  logic head_valid_q;
  logic tail_valid_q;
  logic accept;

  assign word_ready = !tail_valid_q && !starting_q;
  assign accept = word_valid && word_ready;
  assign take = accept && active_q;
  assign discard = accept && !active_q;

  // Arm and end the pattern
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      starting_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      starting_q <= arm;
      if (starting_q) begin
        active_q <= 1'b1;
      end else if (take && (pattern_last || word_last)) begin
        active_q <= 1'b0;
      end
    end
  end

  // Queue the writes
  // The second entry lets a word be taken in every cycle without waiting on the grant.
  logic [10:0] head_addr_q;
  logic [31:0] head_data_q;
  logic [10:0] tail_addr_q;
  logic [31:0] tail_data_q;
  logic        head_free;

  assign head_free = !head_valid_q || mem_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_addr_q <= '0;
      head_data_q <= '0;
      tail_valid_q <= 1'b0;
      tail_addr_q <= '0;
      tail_data_q <= '0;
    end else begin
      if (head_free) begin
        if (tail_valid_q) begin
          head_valid_q <= 1'b1;
          head_addr_q <= tail_addr_q;
          head_data_q <= tail_data_q;
        end else if (take) begin
          head_valid_q <= 1'b1;
          head_addr_q <= pattern_addr;
          head_data_q <= word_data;
        end else begin
          head_valid_q <= 1'b0;
        end
      end

      if (tail_valid_q) begin
        if (head_free) begin
          tail_valid_q <= 1'b0;
        end
      end else if (take && !head_free) begin
        tail_valid_q <= 1'b1;
        tail_addr_q <= pattern_addr;
        tail_data_q <= word_data;
      end
    end
  end

  assign mem_req_valid = head_valid_q;
  assign mem_req_addr = head_addr_q;
  assign mem_req_data = head_data_q;

  // Hold the page with the pattern
  // A new pattern is refused while any write is queued, so every queued write belongs to this page.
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
  end else begin : g_page
    assign mem_req_page = 1'b0;
  end

  assign idle = !head_valid_q && !tail_valid_q;
  assign armed = starting_q || active_q || !idle;

endmodule

`default_nettype wire
