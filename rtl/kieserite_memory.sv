// Local memory and crossbar

`default_nettype none

module kieserite_memory #(
  parameter  int PAGES = 1,
  localparam int SLOT_WIDTH = 31
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    sram_run,
  input  wire [6*SLOT_WIDTH-1:0] tile_req,
  input  wire                    load_page,
  input  wire                    store_page,
  output wire [95:0]             tile_rsp,
  input  wire                    in_req_valid,
  input  wire [10:0]             in_req_addr,
  input  wire [31:0]             in_req_data,
  input  wire                    in_req_page,
  output wire                    in_grant,
  input  wire                    out_req_valid,
  input  wire [10:0]             out_req_addr,
  input  wire                    out_req_page,
  output wire                    out_grant,
  output wire [31:0]             out_rdata,
  output wire                    out_rdata_valid,
  input  wire                    clear,
  output wire                    conflict,
  output wire [2:0]              conflict_bank,
  output wire [2:0]              conflict_requester,
  output wire                    clash,
  output wire [2:0]              clash_tile,
  output wire [7:0]              drop_count,
  output wire [15:0]             feeder_wait_count
);

  localparam int TILES = 6;
  localparam int BANKS = 8;
  localparam int REQUESTERS = 8;
  localparam int INGRESS = 6;
  localparam int EGRESS = 7;
  localparam int CLASH = 30;
  localparam int VALID = 29;
  localparam int WRITE = 28;

  // Register the tile requests
  logic [SLOT_WIDTH-1:0] request_q [TILES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TILES; k++) begin
        request_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < TILES; k++) begin
        request_q[k] <= tile_req[SLOT_WIDTH*k +: SLOT_WIDTH];
      end
    end
  end

  // Decode the requests
  // The clash bit takes no part in the access, only in the clash record below.
  logic [REQUESTERS-1:0] req_valid;
  logic [REQUESTERS-1:0] req_write;
  logic [2:0]            req_bank  [REQUESTERS];
  logic [7:0]            req_row   [REQUESTERS];
  logic [31:0]           req_wdata [REQUESTERS];
  logic [31:0]           req_wmask [REQUESTERS];

  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      req_valid[k] = request_q[k][VALID];
      req_write[k] = request_q[k][WRITE];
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

  // Find the page of each request
  // A tile write goes to the kernel's store page and a tile read to its load page. All page bits
  // come from registers that hold still while requests are in flight, so the page adds no depth to
  // the crossbar.
  logic [REQUESTERS-1:0] req_page;

  if (PAGES > 1) begin : g_request_page
    always_comb begin
      for (int k = 0; k < TILES; k++) begin
        req_page[k] = req_write[k] ? store_page : load_page;
      end
      req_page[INGRESS] = in_req_page;
      req_page[EGRESS] = out_req_page;
    end
  end else begin : g_request_page
    assign req_page = '0;
  end

  // Enable only the SRAM of the granted request
  // Both SRAMs of a bank share the crossbar port, so they differ in the enable alone.
  logic [BANKS-1:0] sram_enable [PAGES];

  if (PAGES > 1) begin : g_sram_enable
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        sram_enable[0][b] = |(grant[b] & ~req_page);
        sram_enable[1][b] = |(grant[b] & req_page);
      end
    end
  end else begin : g_sram_enable
    assign sram_enable[0] = bank_enable;
  end

  logic [31:0] page1_rdata [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    kieserite_sram u_sram (
      .clk    (clk),
      .run    (sram_run),
      .enable (sram_enable[0][b]),
      .write  (bank_write[b]),
      .addr   (bank_addr[b]),
      .wdata  (bank_wdata[b]),
      .wmask  (bank_wmask[b]),
      .rdata  (bank_rdata[b])
    );

    if (PAGES > 1) begin : g_page1
      kieserite_sram u_sram (
        .clk    (clk),
        .run    (sram_run),
        .enable (sram_enable[1][b]),
        .write  (bank_write[b]),
        .addr   (bank_addr[b]),
        .wdata  (bank_wdata[b]),
        .wmask  (bank_wmask[b]),
        .rdata  (page1_rdata[b])
      );
    end
  end

  // Check the enables against the decoded requests
  logic [BANKS-1:0] sram_addressed [PAGES];

  always_comb begin
    for (int p = 0; p < PAGES; p++) begin
      sram_addressed[p] = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (req_valid[r] && granted[r] && req_page[r] == 1'(p)) begin
          sram_addressed[p][req_bank[r]] = 1'b1;
        end
      end
    end
  end

  // The reset is unknown until the synchronizer has seen two clock edges, so the check waits for a known release.
  for (genvar p = 0; p < PAGES; p++) begin : g_enable_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (sram_enable[p] & ~sram_addressed[p]) == '0);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (sram_addressed[p] & ~sram_enable[p]) == '0);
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

  logic [31:0] read_page1_q [BANKS];

  if (PAGES > 1) begin : g_page1_read
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int b = 0; b < BANKS; b++) begin
          read_page1_q[b] <= '0;
        end
      end else begin
        for (int b = 0; b < BANKS; b++) begin
          read_page1_q[b] <= page1_rdata[b];
        end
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

  // Track the page of each served read
  logic [TILES-1:0] load_page_q1;
  logic [TILES-1:0] load_page_q2;
  logic             egress_page_q1;
  logic             egress_page_q2;

  if (PAGES > 1) begin : g_page_track
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_page_q1 <= '0;
        load_page_q2 <= '0;
        egress_page_q1 <= 1'b0;
        egress_page_q2 <= 1'b0;
      end else begin
        load_page_q1 <= req_page[TILES-1:0];
        load_page_q2 <= load_page_q1;
        egress_page_q1 <= req_page[EGRESS];
        egress_page_q2 <= egress_page_q1;
      end
    end
  end

  // Select the return data
  // A load that was dropped or never sent returns zero.
  logic [15:0] return_q [TILES];
  logic [31:0] egress_data_q;
  logic        egress_valid_q;

  if (PAGES > 1) begin : g_return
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
          end else if (load_page_q2[k] && half_q2[k]) begin
            return_q[k] <= read_page1_q[load_bank_q2[k]][31:16];
          end else if (load_page_q2[k]) begin
            return_q[k] <= read_page1_q[load_bank_q2[k]][15:0];
          end else if (half_q2[k]) begin
            return_q[k] <= read_q[load_bank_q2[k]][31:16];
          end else begin
            return_q[k] <= read_q[load_bank_q2[k]][15:0];
          end
        end
        if (egress_page_q2) begin
          egress_data_q <= read_page1_q[egress_bank_q2];
        end else begin
          egress_data_q <= read_q[egress_bank_q2];
        end
        egress_valid_q <= egress_q2;
      end
    end
  end else begin : g_return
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

  // Find the lowest tile that reports a clash in this cycle
  logic [TILES-1:0] clashed;
  logic [2:0]       clash_first;

  always_comb begin
    clash_first = '0;
    for (int k = TILES - 1; k >= 0; k--) begin
      clashed[k] = request_q[k][CLASH];
      if (clashed[k]) begin
        clash_first = 3'(k);
      end
    end
  end

  // Record the first clash since reset or clear
  // As with the drops, a clash in the cycle of a clear is recorded.
  logic       clash_q;
  logic [2:0] clash_tile_q;
  logic       clash_record;

  assign clash_record = |clashed && (clear || !clash_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clash_q <= 1'b0;
      clash_tile_q <= '0;
    end else if (clash_record) begin
      clash_q <= 1'b1;
      clash_tile_q <= clash_first;
    end else if (clear) begin
      clash_q <= 1'b0;
      clash_tile_q <= '0;
    end
  end

  assign clash = clash_q;
  assign clash_tile = clash_tile_q;

  // Count the dropped tile requests, saturating
  // The drops of a cycle are registered and added in the next cycle, which keeps the count off the
  // grant path. The clear is delayed with them. A clash bit stands for a load that its load-store
  // unit dropped, so a store that carries one and also loses its bank counts twice.
  logic [TILES-1:0] dropped_q;
  logic [TILES-1:0] clashed_q;
  logic             clear_q;
  logic [7:0]       drop_count_q;
  logic [7:0]       drop_base;
  logic [3:0]       drop_number;
  logic [8:0]       drop_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= '0;
      clashed_q <= '0;
      clear_q <= 1'b0;
    end else begin
      dropped_q <= dropped;
      clashed_q <= clashed;
      clear_q <= clear;
    end
  end

  always_comb begin
    drop_number = '0;
    for (int k = 0; k < TILES; k++) begin
      drop_number = drop_number + 4'(dropped_q[k]) + 4'(clashed_q[k]);
    end
    drop_base = clear_q ? 8'd0 : drop_count_q;
    drop_sum = {1'b0, drop_base} + 9'(drop_number);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_q <= '0;
    end else if (drop_sum[8]) begin
      drop_count_q <= 8'hFF;
    end else begin
      drop_count_q <= drop_sum[7:0];
    end
  end

  assign drop_count = drop_count_q;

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
