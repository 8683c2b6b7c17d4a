// Load-store unit of the row 0 PE

`default_nettype none

module kieserite_lsu #(
  localparam int SLOT_WIDTH = 31
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   init,
  input  wire                   start,
  input  wire                   load_issue,
  input  wire                   store_issue,
  input  wire  [15:0]           store_data,
  input  wire                   store_pred,
  input  wire  [11:0]           load_base,
  input  wire  [2:0][11:0]      load_stride,
  input  wire  [2:0][11:0]      load_count,
  input  wire  [11:0]           store_base,
  input  wire  [2:0][11:0]      store_stride,
  input  wire  [2:0][11:0]      store_count,
  input  wire  [15:0]           response,
  output logic [SLOT_WIDTH-1:0] request,
  output logic [15:0]           load_data
);

  logic [11:0] load_addr;
  logic [11:0] store_addr;
  logic        load_served;
  logic [4:0]  load_pending;
  logic [4:0]  load_valid;

  // generate load and store addresses
  kieserite_agu #(.WIDTH(12)) u_load_agu (
    .clk     (clk),
    .rst_n   (rst_n),
    .init    (init),
    .step    (load_issue),
    .base    (load_base),
    .stride0 (load_stride[0]),
    .stride1 (load_stride[1]),
    .stride2 (load_stride[2]),
    .count0  (load_count[0]),
    .count1  (load_count[1]),
    .count2  (load_count[2]),
    .addr    (load_addr),
    .last    ()
  );

  kieserite_agu #(.WIDTH(12)) u_store_agu (
    .clk     (clk),
    .rst_n   (rst_n),
    .init    (init),
    .step    (store_issue),
    .base    (store_base),
    .stride0 (store_stride[0]),
    .stride1 (store_stride[1]),
    .stride2 (store_stride[2]),
    .count0  (store_count[0]),
    .count1  (store_count[1]),
    .count2  (store_count[2]),
    .addr    (store_addr),
    .last    ()
  );

  // A store and the next cycle's load meet here, so the store takes the
  // request register and the load is dropped with zero data. The clash bit
  // goes out beside the store, whatever its predicate, so the top can flag it.
  assign load_served = load_issue && !store_issue;

  // fill the request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= '0;
    end else if (store_issue) begin
      request <= {load_issue, store_pred, 1'b1, store_addr, store_data};
    end else if (load_issue) begin
      request <= {1'b0, 1'b1, 1'b0, load_addr, 16'h0000};
    end else begin
      request <= '0;
    end
  end

  // track issued loads until their data returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= '0;
      load_valid   <= '0;
    end else begin
      load_pending <= {load_pending[3:0], load_issue};
      load_valid   <= {load_valid[3:0], load_served};
    end
  end

  // capture the returning data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_data <= '0;
    end else if (start) begin
      load_data <= '0;
    end else if (load_pending[4]) begin
      load_data <= load_valid[4] ? response : 16'h0000;
    end
  end

endmodule

`default_nettype wire
