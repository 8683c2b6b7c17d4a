// Local memory and crossbar

`default_nettype none

module kieserite_memory (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [179:0] tile_req,
  output wire [95:0]  tile_rsp,
  input  wire         in_req_valid,
  input  wire [10:0]  in_req_addr,
  input  wire [31:0]  in_req_data,
  output wire         in_grant,
  input  wire         out_req_valid,
  input  wire [10:0]  out_req_addr,
  output wire         out_grant,
  output wire [31:0]  out_rdata,
  output wire         out_rdata_valid,
  input  wire         clear,
  output wire         conflict,
  output wire [2:0]   conflict_bank,
  output wire [2:0]   conflict_requester,
  output wire [15:0]  feeder_wait_count
);

  localparam int TILES = 6;
  localparam int BANKS = 8;
  localparam int REQUESTERS = 8;
  localparam int INGRESS = 6;
  localparam int EGRESS = 7;

  // Register the tile requests
  logic [29:0] request_q [TILES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TILES; k++) begin
        request_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < TILES; k++) begin
        request_q[k] <= tile_req[30*k +: 30];
      end
    end
  end

  // Decode the requests
  logic [REQUESTERS-1:0] req_valid;
  logic [REQUESTERS-1:0] req_write;
  logic [2:0]            req_bank  [REQUESTERS];
  logic [7:0]            req_row   [REQUESTERS];
  logic [31:0]           req_wdata [REQUESTERS];
  logic [31:0]           req_wmask [REQUESTERS];

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      req_valid[k] = request_q[k][29];
      req_write[k] = request_q[k][28];
      req_bank[k] = request_q[k][19:17];
      req_row[k] = request_q[k][27:20];
      req_wdata[k] = {request_q[k][15:0], request_q[k][15:0]};
      req_wmask[k] = request_q[k][16] ? 32'hFFFF_0000 : 32'h0000_FFFF;
    end

    req_valid[INGRESS] = in_req_valid;
    req_write[INGRESS] = 1'b1;
    req_bank[INGRESS] = in_req_addr[2:0];
    req_row[INGRESS] = in_req_addr[10:3];
    req_wdata[INGRESS] = in_req_data;
    req_wmask[INGRESS] = 32'hFFFF_FFFF;

    req_valid[EGRESS] = out_req_valid;
    req_write[EGRESS] = 1'b0;
    req_bank[EGRESS] = out_req_addr[2:0];
    req_row[EGRESS] = out_req_addr[10:3];
    req_wdata[EGRESS] = '0;
    req_wmask[EGRESS] = '0;
  end

  // Grant the lowest requester on each bank
  logic [REQUESTERS-1:0] hit   [BANKS];
  logic [REQUESTERS-1:0] grant [BANKS];
  logic [REQUESTERS-1:0] granted;

  always_comb begin
    granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        hit[b][r] = req_valid[r] && (req_bank[r] == 3'(b));
      end
      grant[b] = hit[b] & ~(hit[b] - 8'd1);
      granted = granted | grant[b];
    end
  end

  assign in_grant = granted[INGRESS];
  assign out_grant = granted[EGRESS];

  // Steer the granted request to its bank
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [7:0]       bank_addr  [BANKS];
  logic [31:0]      bank_wdata [BANKS];
  logic [31:0]      bank_wmask [BANKS];
  logic [31:0]      bank_rdata [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = |hit[b];
      bank_write[b] = |(grant[b] & req_write);
      bank_addr[b] = '0;
      bank_wdata[b] = '0;
      bank_wmask[b] = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        bank_addr[b] = bank_addr[b] | ({8{grant[b][r]}} & req_row[r]);
        bank_wdata[b] = bank_wdata[b] | ({32{grant[b][r]}} & req_wdata[r]);
        bank_wmask[b] = bank_wmask[b] | ({32{grant[b][r]}} & req_wmask[r]);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    kieserite_sram u_sram (
      .clk    (clk),
      .enable (bank_enable[b]),
      .write  (bank_write[b]),
      .addr   (bank_addr[b]),
      .wdata  (bank_wdata[b]),
      .wmask  (bank_wmask[b]),
      .rdata  (bank_rdata[b])
    );
  end

  // Capture the bank outputs
  // These registers take the SRAM outputs with nothing in front, because the macro's clock to output uses most of the cycle.
  logic [31:0] read_q [BANKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        read_q[b] <= '0;
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        read_q[b] <= bank_rdata[b];
      end
    end
  end

  // Track served loads to the return stage
  logic [TILES-1:0] load_q1;
  logic [TILES-1:0] load_q2;
  logic [TILES-1:0] half_q1;
  logic [TILES-1:0] half_q2;
  logic [2:0]       load_bank_q1 [TILES];
  logic [2:0]       load_bank_q2 [TILES];
  logic             egress_q1;
  logic             egress_q2;
  logic [2:0]       egress_bank_q1;
  logic [2:0]       egress_bank_q2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q1 <= '0;
      load_q2 <= '0;
      half_q1 <= '0;
      half_q2 <= '0;
      for (int k = 0; k < TILES; k++) begin
        load_bank_q1[k] <= '0;
        load_bank_q2[k] <= '0;
      end
      egress_q1 <= 1'b0;
      egress_q2 <= 1'b0;
      egress_bank_q1 <= '0;
      egress_bank_q2 <= '0;
    end else begin
      load_q1 <= granted[TILES-1:0] & ~req_write[TILES-1:0];
      load_q2 <= load_q1;
      for (int k = 0; k < TILES; k++) begin
        half_q1[k] <= request_q[k][16];
        load_bank_q1[k] <= req_bank[k];
      end
      half_q2 <= half_q1;
      for (int k = 0; k < TILES; k++) begin
        load_bank_q2[k] <= load_bank_q1[k];
      end
      egress_q1 <= out_grant;
      egress_q2 <= egress_q1;
      egress_bank_q1 <= req_bank[EGRESS];
      egress_bank_q2 <= egress_bank_q1;
    end
  end

  // Select the return data
  // A load that was dropped or never sent returns zero.
  logic [15:0] return_q [TILES];
  logic [31:0] egress_data_q;
  logic        egress_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TILES; k++) begin
        return_q[k] <= '0;
      end
      egress_data_q <= '0;
      egress_valid_q <= 1'b0;
    end else begin
      for (int k = 0; k < TILES; k++) begin
        if (!load_q2[k]) begin
          return_q[k] <= '0;
        end else if (half_q2[k]) begin
          return_q[k] <= read_q[load_bank_q2[k]][31:16];
        end else begin
          return_q[k] <= read_q[load_bank_q2[k]][15:0];
        end
      end
      egress_data_q <= read_q[egress_bank_q2];
      egress_valid_q <= egress_q2;
    end
  end

  for (genvar k = 0; k < TILES; k++) begin : g_rsp
    assign tile_rsp[16*k +: 16] = return_q[k];
  end

  assign out_rdata = egress_data_q;
  assign out_rdata_valid = egress_valid_q;

  // Find the first dropped tile request of this cycle
  logic [TILES-1:0] dropped;
  logic [2:0]       drop_requester;
  logic [2:0]       drop_bank;

  always_comb begin
    dropped = req_valid[TILES-1:0] & ~granted[TILES-1:0];
    drop_requester = '0;
    drop_bank = '0;
    for (int k = TILES - 1; k >= 0; k--) begin
      if (dropped[k]) begin
        drop_requester = 3'(k);
        drop_bank = req_bank[k];
      end
    end
  end

  // Record the first drop since reset or clear
  // A drop in the cycle of a clear is recorded, so that no conflict goes unreported.
  logic       conflict_q;
  logic [2:0] conflict_bank_q;
  logic [2:0] conflict_requester_q;
  logic       record;

  assign record = |dropped && (clear || !conflict_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict_q <= 1'b0;
      conflict_bank_q <= '0;
      conflict_requester_q <= '0;
    end else if (record) begin
      conflict_q <= 1'b1;
      conflict_bank_q <= drop_bank;
      conflict_requester_q <= drop_requester;
    end else if (clear) begin
      conflict_q <= 1'b0;
      conflict_bank_q <= '0;
      conflict_requester_q <= '0;
    end
  end

  assign conflict = conflict_q;
  assign conflict_bank = conflict_bank_q;
  assign conflict_requester = conflict_requester_q;

  // Count feeder wait cycles, saturating
  logic [15:0] wait_count_q;
  logic [15:0] wait_base;
  logic [16:0] wait_sum;

  always_comb begin
    wait_base = clear ? 16'd0 : wait_count_q;
    wait_sum = {1'b0, wait_base} + 17'((in_req_valid && !in_grant) || (out_req_valid && !out_grant));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count_q <= '0;
    end else if (wait_sum[16]) begin
      wait_count_q <= 16'hFFFF;
    end else begin
      wait_count_q <= wait_sum[15:0];
    end
  end

  assign feeder_wait_count = wait_count_q;

endmodule

`default_nettype wire
