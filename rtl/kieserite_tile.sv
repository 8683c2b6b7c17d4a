// Array tile

`default_nettype none

module kieserite_tile #(
  parameter  int PE_ROWS    = 2,
  localparam int SLOT_WIDTH = 31
) (
  input  wire                     clk,
  input  wire                     rst_n,
  input  wire                     scan_en,
  input  wire                     test_mode,
  input  wire  [67:0]             mesh_w_in,
  output wire  [67:0]             mesh_w_out,
  input  wire  [67:0]             mesh_e_in,
  output wire  [67:0]             mesh_e_out,
  output wire  [6*SLOT_WIDTH-1:0] lsu_req_w_out,
  input  wire  [5*SLOT_WIDTH-1:0] lsu_req_e_in,
  input  wire  [95:0]             lsu_rsp_w_in,
  output wire  [79:0]             lsu_rsp_e_out,
  input  wire  [45:0]             cfg_w_in,
  output wire  [45:0]             cfg_e_out,
  input  wire  [3:0]              scan_in,
  output wire  [3:0]              scan_out,
  input  wire  [3:0]              scan_ret_e_in,
  output wire  [3:0]              scan_ret_w_out
);

  localparam int LOAD_STORE_WIDTH = 77;
  localparam int ARRAY_WIDTH      = 67;
  localparam int LD_EN            = 67;
  localparam int ST_EN            = 68;
  // link selects of an all-zero entry: every link carries the ALU register
  localparam logic [14:0] LINK_SELECT_RESET = 15'b001_001_001_001_001;

  logic        ctx_write_en;
  logic        ctx_write_row;
  logic [3:0]  ctx_write_index;
  logic [76:0] ctx_write_data;
  logic        param_write_en;
  logic        param_slot;
  logic [5:0]  param_index;
  logic [15:0] param_value;
  logic        start_received;
  logic        start_event;
  logic        stop_event;
  logic [3:0]  ii_minus1;
  logic        slot;
  logic        slot_next;

  logic        run;
  logic        run_next;
  logic [3:0]  read_index;
  logic [3:0]  index_advance;
  logic [3:0]  index_next;
  logic [15:0] read_select;
  logic [15:0] select_next;
  logic        load_ahead;
  logic [15:0] load_column;
  logic        load_next;

  logic [PE_ROWS-1:0][15:0] alpha;
  logic [PE_ROWS-1:0][15:0] rho;
  logic [PE_ROWS-1:0][15:0] omega;
  logic [11:0]              load_base;
  logic [2:0][11:0]         load_stride;
  logic [2:0][11:0]         load_count;
  logic [11:0]              store_base;
  logic [2:0][11:0]         store_stride;
  logic [2:0][11:0]         store_count;

  logic [76:0]           next_entry_ls;
  logic [76:0]           ctx_ls;
  logic [14:0]           next_select_ls;
  logic [14:0]           select_ls;
  logic [SLOT_WIDTH-1:0] request;
  logic [15:0]           load_data;
  logic [15:0]           store_data;
  logic                  store_pred;

  logic [16:0] ls_out_w;
  logic [16:0] ls_out_e;
  logic [16:0] ls_out_v;
  logic [16:0] ls_out_dw;
  logic [16:0] ls_out_de;
  logic [16:0] ls_link_v;
  logic [16:0] ls_link_dw;
  logic [16:0] ls_link_de;

  // take beats from the configuration chain
  kieserite_chain_stage u_chain (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_in          (cfg_w_in),
    .cfg_out         (cfg_e_out),
    .ctx_write_en    (ctx_write_en),
    .ctx_write_row   (ctx_write_row),
    .ctx_write_index (ctx_write_index),
    .ctx_write_data  (ctx_write_data),
    .param_write_en  (param_write_en),
    .param_slot      (param_slot),
    .param_index     (param_index),
    .param_value     (param_value),
    .start_received  (start_received),
    .start_event     (start_event),
    .stop_event      (stop_event),
    .ii_minus1       (ii_minus1),
    .slot            (slot),
    .slot_next       (slot_next)
  );

  // hold the loop parameters of both slots
  kieserite_tile_params #(.PE_ROWS(PE_ROWS)) u_params (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_en     (param_write_en),
    .write_slot   (param_slot),
    .write_index  (param_index),
    .write_value  (param_value),
    .load_running (start_received),
    .base_slot    (slot_next),
    .alpha        (alpha),
    .rho          (rho),
    .omega        (omega),
    .load_base    (load_base),
    .load_stride  (load_stride),
    .load_count   (load_count),
    .store_base   (store_base),
    .store_stride (store_stride),
    .store_count  (store_count)
  );

  // run from the start edge to the stop edge
  assign run_next = start_event || (run && !stop_event);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else begin
      run <= run_next;
    end
  end

  // step the context counter ahead of execution
  assign index_advance = (read_index == ii_minus1) ? 4'd0 : read_index + 1'b1;

  // The wide read gets its own one-hot select, and the ld_en bit of the next
  // entry its own register, so neither the counter nor the load request waits
  // for the context multiplexers.
  always_comb begin
    if (start_received) begin
      index_next  = 4'd0;
      select_next = 16'h0001;
      load_ahead  = load_column[0];
    end else if (run_next) begin
      index_next  = index_advance;
      select_next = 16'h0001 << index_advance;
      load_ahead  = load_column[index_advance];
    end else begin
      index_next  = read_index;
      select_next = read_select;
      load_ahead  = load_column[read_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index  <= '0;
      read_select <= 16'h0001;
      load_next   <= 1'b0;
    end else begin
      read_index  <= index_next;
      read_select <= select_next;
      load_next   <= load_ahead;
    end
  end

  // build the load-store PE in row 0
  kieserite_context_store #(
    .WIDTH  (LOAD_STORE_WIDTH),
    .COLUMN (LD_EN)
  ) u_store_ls (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .write_en    (ctx_write_en && !ctx_write_row),
    .write_index (ctx_write_index),
    .write_data  (ctx_write_data),
    .read_select (read_select),
    .read_data   (next_entry_ls),
    .column      (load_column)
  );

  // decode the link selects ahead of the context register
  // The link outputs leave the tile within 1.0 ns of the clock, so their
  // selects come one-hot from registers rather than through a decoder.
  kieserite_link_decode u_link_decode_ls (
    .entry  (next_entry_ls),
    .select (next_select_ls)
  );

  // register the entry for the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_ls    <= '0;
      select_ls <= LINK_SELECT_RESET;
    end else if (run_next) begin
      ctx_ls    <= next_entry_ls;
      select_ls <= next_select_ls;
    end
  end

  // issue the row 0 loads and stores
  kieserite_lsu u_lsu (
    .clk          (clk),
    .rst_n        (rst_n),
    .init         (start_received),
    .start        (start_event),
    .load_issue   (run_next && load_next),
    .store_issue  (run && ctx_ls[ST_EN]),
    .store_data   (store_data),
    .store_pred   (store_pred),
    .load_base    (load_base),
    .load_stride  (load_stride),
    .load_count   (load_count),
    .store_base   (store_base),
    .store_stride (store_stride),
    .store_count  (store_count),
    .response     (lsu_rsp_w_in[15:0]),
    .request      (request),
    .load_data    (load_data)
  );

  kieserite_pe #(.LOAD_STORE(1'b1)) u_pe_0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start_event),
    .run     (run),
    .ctx     (ctx_ls),
    .out_select (select_ls),
    .link_w  (mesh_w_in[16:0]),
    .link_e  (mesh_e_in[16:0]),
    .link_v  (ls_link_v),
    .link_dw (ls_link_dw),
    .link_de (ls_link_de),
    .out_w   (ls_out_w),
    .out_e   (ls_out_e),
    .out_v   (ls_out_v),
    .out_dw  (ls_out_dw),
    .out_de  (ls_out_de),
    .alpha   (alpha[0]),
    .rho     (rho[0]),
    .omega   (omega[0]),
    .ld_data (load_data),
    .st_data (store_data),
    .st_pred (store_pred)
  );

  assign mesh_w_out[16:0] = ls_out_w;
  assign mesh_e_out[16:0] = ls_out_e;

  // build the second row
  if (PE_ROWS == 2) begin : g_row_1
    logic [ARRAY_WIDTH-1:0] next_entry;
    logic [ARRAY_WIDTH-1:0] ctx;
    logic [14:0]            next_select;
    logic [14:0]            select;
    logic [16:0]            out_w;
    logic [16:0]            out_e;
    logic [16:0]            out_v;
    logic [16:0]            out_dw;
    logic [16:0]            out_de;

    kieserite_context_store #(
      .WIDTH  (ARRAY_WIDTH),
      .COLUMN (0)
    ) u_store (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .write_en    (ctx_write_en && ctx_write_row),
      .write_index (ctx_write_index),
      .write_data  (ctx_write_data[ARRAY_WIDTH-1:0]),
      .read_select (read_select),
      .read_data   (next_entry),
      .column      ()
    );

    kieserite_link_decode u_link_decode (
      .entry  ({{(LOAD_STORE_WIDTH - ARRAY_WIDTH){1'b0}}, next_entry}),
      .select (next_select)
    );

    // register the entry for the next cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ctx    <= '0;
        select <= LINK_SELECT_RESET;
      end else if (run_next) begin
        ctx    <= next_entry;
        select <= next_select;
      end
    end

    kieserite_pe #(.LOAD_STORE(1'b0)) u_pe_1 (
      .clk     (clk),
      .rst_n   (rst_n),
      .start   (start_event),
      .run     (run),
      .ctx     ({{(LOAD_STORE_WIDTH - ARRAY_WIDTH){1'b0}}, ctx}),
      .out_select (select),
      .link_w  (mesh_w_in[33:17]),
      .link_e  (mesh_e_in[33:17]),
      .link_v  (ls_out_v),
      .link_dw (mesh_w_in[50:34]),
      .link_de (mesh_e_in[50:34]),
      .out_w   (out_w),
      .out_e   (out_e),
      .out_v   (out_v),
      .out_dw  (out_dw),
      .out_de  (out_de),
      .alpha   (alpha[PE_ROWS-1]),
      .rho     (rho[PE_ROWS-1]),
      .omega   (omega[PE_ROWS-1]),
      .ld_data (16'h0000),
      .st_data (),
      .st_pred ()
    );

    assign ls_link_v  = out_v;
    assign ls_link_dw = mesh_w_in[67:51];
    assign ls_link_de = mesh_e_in[67:51];

    assign mesh_w_out[33:17] = out_w;
    assign mesh_e_out[33:17] = out_e;
    assign mesh_w_out[50:34] = ls_out_dw;
    assign mesh_e_out[50:34] = ls_out_de;
    assign mesh_w_out[67:51] = out_dw;
    assign mesh_e_out[67:51] = out_de;
  end else begin : g_no_row_1
    assign ls_link_v  = '0;
    assign ls_link_dw = '0;
    assign ls_link_de = '0;

    assign mesh_w_out[67:17] = '0;
    assign mesh_e_out[67:17] = '0;
  end

  // pass the slots and scan returns of the other tiles through
  assign lsu_req_w_out  = {lsu_req_e_in, request};
  assign lsu_rsp_e_out  = lsu_rsp_w_in[95:16];
  assign scan_ret_w_out = scan_ret_e_in;

  // The flow inserts the scan chains, so the RTL outputs stay tied off.
  assign scan_out = 4'b0000;

endmodule

`default_nettype wire
