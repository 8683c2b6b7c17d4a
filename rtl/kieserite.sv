// Kieserite-CGRA top level

`ifndef KIESERITE_PAGES
`define KIESERITE_PAGES 1
`endif

`ifndef KIESERITE_REUSE
`define KIESERITE_REUSE 0
`endif

`default_nettype none

module kieserite #(
  parameter int PAGES = `KIESERITE_PAGES,
  parameter bit REUSE = `KIESERITE_REUSE
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        fabric_clk,
  input  wire        fabric_rst_n,
  input  wire [31:0] s_axis_tdata,
  input  wire        s_axis_tuser,
  input  wire        s_axis_tlast,
  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,
  output wire [31:0] m_axis_tdata,
  output wire        m_axis_tuser,
  output wire        m_axis_tlast,
  output wire        m_axis_tvalid,
  input  wire        m_axis_tready,
  output wire        irq_done,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [6:0]  scan_in,
  output wire [6:0]  scan_out
);

  localparam int TILES = 6;
  localparam int SLOT_WIDTH = 31;

  // Synchronize the resets
  // The core domain enters and leaves reset on clk edges. From the entry edge to the release, the
  // core synchronizer's sram_run holds every SRAM idle and the output FIFO's push low, so that a
  // write that an earlier edge registered completes whole and the reset's clears, which reach the
  // SRAM pins and the FIFO entries' gate enables between edges, touch no word. The fabric domain's
  // reset acts at once, so that irq_done falls with no clock edge.
  logic core_rst_n;
  logic sram_run;
  logic stream_rst_n;

  kieserite_core_reset_sync #(.SRAM_RUN(1'b1)) u_rst_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n),
    .sram_run  (sram_run)
  );

  kieserite_reset_sync u_rst_sync_fabric (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (stream_rst_n)
  );

  // Release each tile's reset next to the tile
  // A single synchronizer at the west end cannot reach tile 5, 5 mm away, within a core cycle, so each tile
  // gets its own, placed in the strip below it. Tiles may leave reset a cycle apart; they are idle until a
  // START arrives over the chain, long after.
  logic [TILES-1:0] tile_rst_n;

  kieserite_core_reset_sync u_rst_sync_tile_0 (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n[0]),
    .sram_run  ()
  );

  kieserite_core_reset_sync u_rst_sync_tile_1 (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n[1]),
    .sram_run  ()
  );

  kieserite_core_reset_sync u_rst_sync_tile_2 (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n[2]),
    .sram_run  ()
  );

  kieserite_core_reset_sync u_rst_sync_tile_3 (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n[3]),
    .sram_run  ()
  );

  kieserite_core_reset_sync u_rst_sync_tile_4 (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n[4]),
    .sram_run  ()
  );

  kieserite_core_reset_sync u_rst_sync_tile_5 (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (tile_rst_n[5]),
    .sram_run  ()
  );

  // Ingress path
  logic        stream_in_valid;
  logic [34:0] stream_in_word;
  logic        stream_in_ready;
  logic        ingress_wr_link;
  logic        ingress_wr_run;
  logic        ingress_valid;
  logic [34:0] ingress_word;
  logic        ingress_ready;
  logic        ingress_rd_link;
  logic        ingress_rd_run;

  kieserite_stream_in u_stream_in (
    .clk           (fabric_clk),
    .rst_n         (stream_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .link          (ingress_wr_link),
    .run           (ingress_wr_run),
    .fifo_valid    (stream_in_valid),
    .fifo_data     (stream_in_word),
    .fifo_ready    (stream_in_ready)
  );

  kieserite_async_fifo #(.WIDTH(35)) u_fifo_in (
    .test_mode (test_mode),
    .wr_clk   (fabric_clk),
    .wr_rst_n (stream_rst_n),
    .wr_store_run (1'b1),
    .wr_valid (stream_in_valid),
    .wr_data  (stream_in_word),
    .wr_ready (stream_in_ready),
    .wr_link  (ingress_wr_link),
    .wr_run   (ingress_wr_run),
    .rd_clk   (clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (ingress_valid),
    .rd_data  (ingress_word),
    .rd_ready (ingress_ready),
    .rd_link  (ingress_rd_link),
    .rd_run   (ingress_rd_run)
  );

  // Parse the packets
  logic        feed_word_valid;
  logic [31:0] feed_word_data;
  logic        feed_word_last;
  logic        feed_word_ready;
  logic        feeder_in_idle;
  logic        cmd_valid;
  logic [31:0] cmd_data;
  logic        cmd_header;
  logic        cmd_done;
  logic [8:0]  cmd_index;
  logic        cmd_ready;
  logic        cmd_abort;
  logic        framing_error;
  logic        bad_command;

  kieserite_packet_parser u_parser (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flush         (!ingress_rd_run),
    .in_valid      (ingress_valid),
    .in_word       (ingress_word),
    .in_ready      (ingress_ready),
    .feed_valid    (feed_word_valid),
    .feed_data     (feed_word_data),
    .feed_last     (feed_word_last),
    .feed_ready    (feed_word_ready),
    .feeder_idle   (feeder_in_idle),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_header    (cmd_header),
    .cmd_done      (cmd_done),
    .cmd_index     (cmd_index),
    .cmd_ready     (cmd_ready),
    .cmd_abort     (cmd_abort),
    .framing_error (framing_error),
    .bad_command   (bad_command)
  );

  // Execute the commands
  logic        ctx_wr_en;
  logic        ctx_wr_slot;
  logic [8:0]  ctx_wr_addr;
  logic [31:0] ctx_wr_data;
  logic        queue_valid;
  logic        queue_slot;
  logic [3:0]  queue_ii_minus1;
  logic [19:0] queue_run_length;
  logic        queue_load_page;
  logic        queue_store_page;
  logic        queue_pop;
  logic        running;
  logic        running_slot;
  logic [1:0]  slot_loaded;
  logic [1:0]  slot_written;
  logic [10:0] pattern_base;
  logic [10:0] pattern_stride0;
  logic [10:0] pattern_stride1;
  logic [10:0] pattern_stride2;
  logic [10:0] pattern_count0;
  logic [10:0] pattern_count1;
  logic [10:0] pattern_count2;
  logic        pattern_page;
  logic        feed_in_arm;
  logic        feed_in_armed;
  logic        feed_in_discard;
  logic        feed_out_arm;
  logic        feed_out_busy;
  logic [45:0] kernel_beat;
  logic [45:0] loader_beat;
  logic        loader_beat_ready;
  logic [45:0] cfg_beat;
  logic        status_req_valid;
  logic        status_req_ready;
  logic        completion;
  logic [7:0]  completion_number;
  logic        irq_level;
  logic        mem_clear;
  logic        framing_flag;
  logic        bad_command_flag;
  logic        slot_busy_flag;
  logic        feeder_busy_flag;
  logic        not_loaded_flag;
  logic [15:0] discard_count;

  kieserite_config #(.PAGES(PAGES), .PARAM_FIRST(REUSE)) u_config (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .cmd_valid         (cmd_valid),
    .cmd_data          (cmd_data),
    .cmd_header        (cmd_header),
    .cmd_done          (cmd_done),
    .cmd_index         (cmd_index),
    .cmd_ready         (cmd_ready),
    .cmd_abort         (cmd_abort),
    .framing_error     (framing_error),
    .bad_command       (bad_command),
    .ctx_wr_en         (ctx_wr_en),
    .ctx_wr_slot       (ctx_wr_slot),
    .ctx_wr_addr       (ctx_wr_addr),
    .ctx_wr_data       (ctx_wr_data),
    .queue_valid       (queue_valid),
    .queue_slot        (queue_slot),
    .queue_ii_minus1   (queue_ii_minus1),
    .queue_run_length  (queue_run_length),
    .queue_load_page   (queue_load_page),
    .queue_store_page  (queue_store_page),
    .queue_pop         (queue_pop),
    .running           (running),
    .running_slot      (running_slot),
    .slot_loaded       (slot_loaded),
    .slot_written      (slot_written),
    .pattern_base      (pattern_base),
    .pattern_stride0   (pattern_stride0),
    .pattern_stride1   (pattern_stride1),
    .pattern_stride2   (pattern_stride2),
    .pattern_count0    (pattern_count0),
    .pattern_count1    (pattern_count1),
    .pattern_count2    (pattern_count2),
    .pattern_page      (pattern_page),
    .feed_in_arm       (feed_in_arm),
    .feed_in_armed     (feed_in_armed),
    .feed_in_discard   (feed_in_discard),
    .feed_out_arm      (feed_out_arm),
    .feed_out_busy     (feed_out_busy),
    .kernel_beat       (kernel_beat),
    .loader_beat       (loader_beat),
    .loader_beat_ready (loader_beat_ready),
    .cfg_beat          (cfg_beat),
    .status_req_valid  (status_req_valid),
    .status_req_ready  (status_req_ready),
    .completion        (completion),
    .completion_number (completion_number),
    .irq_level         (irq_level),
    .mem_clear         (mem_clear),
    .framing_flag      (framing_flag),
    .bad_command_flag  (bad_command_flag),
    .slot_busy_flag    (slot_busy_flag),
    .feeder_busy_flag  (feeder_busy_flag),
    .not_loaded_flag   (not_loaded_flag),
    .discard_count     (discard_count)
  );

  // Load and run the kernels
  logic        load_start;
  logic        load_slot;
  logic        load_done;
  logic        ctx_rd_en;
  logic        ctx_rd_slot;
  logic [8:0]  ctx_rd_addr;
  logic [31:0] ctx_rd_data;
  logic [31:0] ctx_compare_data;
  logic        ctx_compare_lost;
  logic        load_other_match;
  logic        done_valid;
  logic        done_slot;
  logic        done_ready;
  logic        kernel_load_page;
  logic        kernel_store_page;
  logic        egress_pending;
  logic        egress_page;

  kieserite_context_banks #(.COMPARE(REUSE)) u_context_banks (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sram_run     (sram_run),
    .write_en     (ctx_wr_en),
    .write_slot   (ctx_wr_slot),
    .write_addr   (ctx_wr_addr),
    .write_data   (ctx_wr_data),
    .read_en      (ctx_rd_en),
    .read_slot    (ctx_rd_slot),
    .read_addr    (ctx_rd_addr),
    .read_data    (ctx_rd_data),
    .compare_data (ctx_compare_data),
    .compare_lost (ctx_compare_lost)
  );

  kieserite_loader #(.PIPELINED(REUSE)) u_loader (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (load_start),
    .slot         (load_slot),
    .done         (load_done),
    .read_en      (ctx_rd_en),
    .read_slot    (ctx_rd_slot),
    .read_addr    (ctx_rd_addr),
    .read_data    (ctx_rd_data),
    .compare_data (ctx_compare_data),
    .compare_lost (ctx_compare_lost),
    .other_loaded (slot_loaded[!ctx_rd_slot]),
    .other_match  (load_other_match),
    .beat         (loader_beat),
    .beat_ready   (loader_beat_ready)
  );

  kieserite_kernel_ctrl #(.PAGES(PAGES), .REUSE(REUSE)) u_kernel_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .queue_valid       (queue_valid),
    .queue_slot        (queue_slot),
    .queue_ii_minus1   (queue_ii_minus1),
    .queue_run_length  (queue_run_length),
    .queue_load_page   (queue_load_page),
    .queue_store_page  (queue_store_page),
    .queue_pop         (queue_pop),
    .load_start        (load_start),
    .load_slot         (load_slot),
    .load_done         (load_done),
    .load_other_match  (load_other_match),
    .slot_loaded       (slot_loaded),
    .slot_written      (slot_written),
    .beat              (kernel_beat),
    .done_valid        (done_valid),
    .done_slot         (done_slot),
    .done_ready        (done_ready),
    .running           (running),
    .running_slot      (running_slot),
    .egress_pending    (egress_pending),
    .egress_page       (egress_page),
    .kernel_load_page  (kernel_load_page),
    .kernel_store_page (kernel_store_page)
  );

  // Local memory and feeders
  logic [TILES*SLOT_WIDTH-1:0] tile_req;
  logic [95:0]                 tile_rsp;
  logic                        in_req_valid;
  logic [10:0]                 in_req_addr;
  logic [31:0]                 in_req_data;
  logic                        in_req_page;
  logic                        in_grant;
  logic                        out_req_valid;
  logic [10:0]                 out_req_addr;
  logic                        out_req_page;
  logic                        out_grant;
  logic [31:0]                 out_rdata;
  logic                        out_rdata_valid;
  logic                        conflict;
  logic [2:0]                  conflict_bank;
  logic [2:0]                  conflict_requester;
  logic                        clash;
  logic [2:0]                  clash_tile;
  logic [7:0]                  drop_count;
  logic [15:0]                 feeder_wait_count;
  logic                        egress_data_valid;
  logic [31:0]                 egress_data_word;
  logic                        egress_data_last;
  logic                        egress_data_ready;

  kieserite_memory #(.PAGES(PAGES)) u_memory (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .sram_run           (sram_run),
    .tile_req           (tile_req),
    .load_page          (kernel_load_page),
    .store_page         (kernel_store_page),
    .tile_rsp           (tile_rsp),
    .in_req_valid       (in_req_valid),
    .in_req_addr        (in_req_addr),
    .in_req_data        (in_req_data),
    .in_req_page        (in_req_page),
    .in_grant           (in_grant),
    .out_req_valid      (out_req_valid),
    .out_req_addr       (out_req_addr),
    .out_req_page       (out_req_page),
    .out_grant          (out_grant),
    .out_rdata          (out_rdata),
    .out_rdata_valid    (out_rdata_valid),
    .clear              (mem_clear),
    .conflict           (conflict),
    .conflict_bank      (conflict_bank),
    .conflict_requester (conflict_requester),
    .clash              (clash),
    .clash_tile         (clash_tile),
    .drop_count         (drop_count),
    .feeder_wait_count  (feeder_wait_count)
  );

  kieserite_feeder_in #(.PAGES(PAGES)) u_feeder_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .arm           (feed_in_arm),
    .base          (pattern_base),
    .stride0       (pattern_stride0),
    .stride1       (pattern_stride1),
    .stride2       (pattern_stride2),
    .count0        (pattern_count0),
    .count1        (pattern_count1),
    .count2        (pattern_count2),
    .page          (pattern_page),
    .armed         (feed_in_armed),
    .word_valid    (feed_word_valid),
    .word_data     (feed_word_data),
    .word_last     (feed_word_last),
    .word_ready    (feed_word_ready),
    .discard       (feed_in_discard),
    .idle          (feeder_in_idle),
    .mem_req_valid (in_req_valid),
    .mem_req_addr  (in_req_addr),
    .mem_req_data  (in_req_data),
    .mem_req_page  (in_req_page),
    .mem_grant     (in_grant)
  );

  kieserite_feeder_out #(.PAGES(PAGES)) u_feeder_out (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .arm             (feed_out_arm),
    .base            (pattern_base),
    .stride0         (pattern_stride0),
    .stride1         (pattern_stride1),
    .stride2         (pattern_stride2),
    .count0          (pattern_count0),
    .count1          (pattern_count1),
    .count2          (pattern_count2),
    .page            (pattern_page),
    .busy            (feed_out_busy),
    .reads_pending   (egress_pending),
    .reads_page      (egress_page),
    .mem_req_valid   (out_req_valid),
    .mem_req_addr    (out_req_addr),
    .mem_req_page    (out_req_page),
    .mem_grant       (out_grant),
    .mem_rdata       (out_rdata),
    .mem_rdata_valid (out_rdata_valid),
    .pkt_valid       (egress_data_valid),
    .pkt_data        (egress_data_word),
    .pkt_last        (egress_data_last),
    .pkt_ready       (egress_data_ready)
  );

  // Egress path
  logic        status_valid;
  logic [31:0] status_word;
  logic        status_last;
  logic        status_ready;
  logic        egress_valid;
  logic [34:0] egress_word;
  logic        egress_ready;
  logic        egress_wr_link;
  logic        egress_wr_run;
  logic        stream_out_valid;
  logic [34:0] stream_out_word;
  logic        stream_out_ready;
  logic        egress_rd_link;
  logic        egress_rd_run;

  kieserite_status #(.PAGES(PAGES)) u_status (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_load_page     (kernel_load_page),
    .done_store_page    (kernel_store_page),
    .done_ready         (done_ready),
    .request_valid      (status_req_valid),
    .request_ready      (status_req_ready),
    .completion_number  (completion_number),
    .completion         (completion),
    .conflict           (conflict),
    .conflict_bank      (conflict_bank),
    .conflict_requester (conflict_requester),
    .framing_flag       (framing_flag),
    .bad_command_flag   (bad_command_flag),
    .slot_busy_flag     (slot_busy_flag),
    .feeder_busy_flag   (feeder_busy_flag),
    .not_loaded_flag    (not_loaded_flag),
    .clash              (clash),
    .clash_tile         (clash_tile),
    .drop_count         (drop_count),
    .feeder_wait_count  (feeder_wait_count),
    .discard_count      (discard_count),
    .pkt_valid          (status_valid),
    .pkt_data           (status_word),
    .pkt_last           (status_last),
    .pkt_ready          (status_ready)
  );

  kieserite_egress_mux u_egress_mux (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .status_valid (status_valid),
    .status_data  (status_word),
    .status_last  (status_last),
    .status_ready (status_ready),
    .data_valid   (egress_data_valid),
    .data_data    (egress_data_word),
    .data_last    (egress_data_last),
    .data_ready   (egress_data_ready),
    .fifo_valid   (egress_valid),
    .fifo_data    (egress_word),
    .fifo_ready   (egress_ready)
  );

  kieserite_async_fifo #(.WIDTH(35)) u_fifo_out (
    .test_mode (test_mode),
    .wr_clk   (clk),
    .wr_rst_n (core_rst_n),
    .wr_store_run (sram_run),
    .wr_valid (egress_valid),
    .wr_data  (egress_word),
    .wr_ready (egress_ready),
    .wr_link  (egress_wr_link),
    .wr_run   (egress_wr_run),
    .rd_clk   (fabric_clk),
    .rd_rst_n (stream_rst_n),
    .rd_valid (stream_out_valid),
    .rd_data  (stream_out_word),
    .rd_ready (stream_out_ready),
    .rd_link  (egress_rd_link),
    .rd_run   (egress_rd_run)
  );

  kieserite_stream_out u_stream_out (
    .clk           (fabric_clk),
    .rst_n         (stream_rst_n),
    .run           (egress_rd_run),
    .fifo_valid    (stream_out_valid),
    .fifo_data     (stream_out_word),
    .fifo_ready    (stream_out_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Interrupt level into the fabric domain
  kieserite_sync2 u_sync_irq (
    .clk   (fabric_clk),
    .rst_n (stream_rst_n),
    .d     (irq_level),
    .q     (irq_done)
  );

  // Tile row, west to east
  // Slot k of a tile's request output holds the request of the tile k places east. Each tile takes
  // slots 0 to 4 of its east neighbor as its input, and the neighbor's slot 5 is always empty. Load
  // data runs the other way, so the top slot of each west input past tile 0 is zero.
  logic [TILES:0][67:0]                 mesh_east;
  logic [TILES:0][67:0]                 mesh_west;
  logic [TILES:0][TILES*SLOT_WIDTH-1:0] request_west;
  logic [TILES:0][45:0]                 chain;
  logic [TILES:0][3:0]                  scan_east;
  logic [TILES:0][3:0]                  scan_return;
  logic [TILES-1:0][79:0]               response_out;

  // Tie off the row ends
  assign mesh_east[0]        = '0;
  assign mesh_west[TILES]    = '0;
  assign request_west[TILES] = '0;
  assign scan_return[TILES]  = scan_east[TILES];

  assign chain[0]     = cfg_beat;
  assign scan_east[0] = scan_in[3:0];
  assign tile_req     = request_west[0];

  kieserite_tile u_tile_0 (
    .clk            (clk),
    .rst_n          (tile_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .mesh_w_in      (mesh_east[0]),
    .mesh_w_out     (mesh_west[0]),
    .mesh_e_in      (mesh_west[1]),
    .mesh_e_out     (mesh_east[1]),
    .lsu_req_w_out  (request_west[0]),
    .lsu_req_e_in   (request_west[1][(TILES-1)*SLOT_WIDTH-1:0]),
    .lsu_rsp_w_in   (tile_rsp),
    .lsu_rsp_e_out  (response_out[0]),
    .cfg_w_in       (chain[0]),
    .cfg_e_out      (chain[1]),
    .scan_in        (scan_east[0]),
    .scan_out       (scan_east[1]),
    .scan_ret_e_in  (scan_return[1]),
    .scan_ret_w_out (scan_return[0])
  );

  kieserite_tile u_tile_1 (
    .clk            (clk),
    .rst_n          (tile_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .mesh_w_in      (mesh_east[1]),
    .mesh_w_out     (mesh_west[1]),
    .mesh_e_in      (mesh_west[2]),
    .mesh_e_out     (mesh_east[2]),
    .lsu_req_w_out  (request_west[1]),
    .lsu_req_e_in   (request_west[2][(TILES-1)*SLOT_WIDTH-1:0]),
    .lsu_rsp_w_in   ({16'b0, response_out[0]}),
    .lsu_rsp_e_out  (response_out[1]),
    .cfg_w_in       (chain[1]),
    .cfg_e_out      (chain[2]),
    .scan_in        (scan_east[1]),
    .scan_out       (scan_east[2]),
    .scan_ret_e_in  (scan_return[2]),
    .scan_ret_w_out (scan_return[1])
  );

  kieserite_tile u_tile_2 (
    .clk            (clk),
    .rst_n          (tile_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .mesh_w_in      (mesh_east[2]),
    .mesh_w_out     (mesh_west[2]),
    .mesh_e_in      (mesh_west[3]),
    .mesh_e_out     (mesh_east[3]),
    .lsu_req_w_out  (request_west[2]),
    .lsu_req_e_in   (request_west[3][(TILES-1)*SLOT_WIDTH-1:0]),
    .lsu_rsp_w_in   ({16'b0, response_out[1]}),
    .lsu_rsp_e_out  (response_out[2]),
    .cfg_w_in       (chain[2]),
    .cfg_e_out      (chain[3]),
    .scan_in        (scan_east[2]),
    .scan_out       (scan_east[3]),
    .scan_ret_e_in  (scan_return[3]),
    .scan_ret_w_out (scan_return[2])
  );

  kieserite_tile u_tile_3 (
    .clk            (clk),
    .rst_n          (tile_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .mesh_w_in      (mesh_east[3]),
    .mesh_w_out     (mesh_west[3]),
    .mesh_e_in      (mesh_west[4]),
    .mesh_e_out     (mesh_east[4]),
    .lsu_req_w_out  (request_west[3]),
    .lsu_req_e_in   (request_west[4][(TILES-1)*SLOT_WIDTH-1:0]),
    .lsu_rsp_w_in   ({16'b0, response_out[2]}),
    .lsu_rsp_e_out  (response_out[3]),
    .cfg_w_in       (chain[3]),
    .cfg_e_out      (chain[4]),
    .scan_in        (scan_east[3]),
    .scan_out       (scan_east[4]),
    .scan_ret_e_in  (scan_return[4]),
    .scan_ret_w_out (scan_return[3])
  );

  kieserite_tile u_tile_4 (
    .clk            (clk),
    .rst_n          (tile_rst_n[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .mesh_w_in      (mesh_east[4]),
    .mesh_w_out     (mesh_west[4]),
    .mesh_e_in      (mesh_west[5]),
    .mesh_e_out     (mesh_east[5]),
    .lsu_req_w_out  (request_west[4]),
    .lsu_req_e_in   (request_west[5][(TILES-1)*SLOT_WIDTH-1:0]),
    .lsu_rsp_w_in   ({16'b0, response_out[3]}),
    .lsu_rsp_e_out  (response_out[4]),
    .cfg_w_in       (chain[4]),
    .cfg_e_out      (chain[5]),
    .scan_in        (scan_east[4]),
    .scan_out       (scan_east[5]),
    .scan_ret_e_in  (scan_return[5]),
    .scan_ret_w_out (scan_return[4])
  );

  kieserite_tile u_tile_5 (
    .clk            (clk),
    .rst_n          (tile_rst_n[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .mesh_w_in      (mesh_east[5]),
    .mesh_w_out     (mesh_west[5]),
    .mesh_e_in      (mesh_west[6]),
    .mesh_e_out     (mesh_east[6]),
    .lsu_req_w_out  (request_west[5]),
    .lsu_req_e_in   (request_west[6][(TILES-1)*SLOT_WIDTH-1:0]),
    .lsu_rsp_w_in   ({16'b0, response_out[4]}),
    .lsu_rsp_e_out  (response_out[5]),
    .cfg_w_in       (chain[5]),
    .cfg_e_out      (chain[6]),
    .scan_in        (scan_east[5]),
    .scan_out       (scan_east[6]),
    .scan_ret_e_in  (scan_return[6]),
    .scan_ret_w_out (scan_return[5])
  );

  // The flow inserts the top's own chains on bits 6 to 4.
  assign scan_out[3:0] = scan_return[0];
  assign scan_out[6:4] = 3'b0;

endmodule

`default_nettype wire
