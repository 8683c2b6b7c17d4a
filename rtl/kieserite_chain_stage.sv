// Configuration chain stage

`default_nettype none

module kieserite_chain_stage (
  input  wire         clk,
  input  wire         rst_n,
  input  wire  [45:0] cfg_in,
  output logic [45:0] cfg_out,
  output logic        ctx_write_en,
  output logic        ctx_write_row,
  output logic [3:0]  ctx_write_index,
  output logic [76:0] ctx_write_data,
  output logic        param_write_en,
  output logic        param_slot,
  output logic [5:0]  param_index,
  output logic [15:0] param_value,
  output logic        start_received,
  output logic        start_event,
  output logic        stop_event,
  output logic [3:0]  ii_minus1,
  output logic        slot,
  output logic        slot_next
);

  localparam logic [2:0] KIND_CTX_LO  = 3'd0;
  localparam logic [2:0] KIND_CTX_MID = 3'd1;
  localparam logic [2:0] KIND_CTX_HI  = 3'd2;
  localparam logic [2:0] KIND_PARAM   = 3'd3;
  localparam logic [2:0] KIND_START   = 3'd4;
  localparam logic [2:0] KIND_STOP    = 3'd5;

  logic        in_valid;
  logic [2:0]  in_kind;
  logic [2:0]  in_hop;
  logic [6:0]  in_address;
  logic [31:0] in_data;
  logic        addressed;
  logic        broadcast;
  logic        taken;
  logic        stop_received;
  logic [45:0] beat_next;
  logic [63:0] staging;
  logic [7:0]  start_count;
  logic [7:0]  start_count_next;
  logic [7:0]  stop_count;
  logic [7:0]  stop_count_next;

  assign in_valid   = cfg_in[45];
  assign in_kind    = cfg_in[44:42];
  assign in_hop     = cfg_in[41:39];
  assign in_address = cfg_in[38:32];
  assign in_data    = cfg_in[31:0];

  // decode the incoming beat
  assign addressed      = in_valid && !in_kind[2];
  assign broadcast      = in_valid && (in_kind == KIND_START || in_kind == KIND_STOP);
  assign taken          = addressed && (in_hop == 3'd0);
  assign start_received = in_valid && (in_kind == KIND_START);
  assign stop_received  = in_valid && (in_kind == KIND_STOP);

  // pass the beat on, one hop or one countdown step later
  always_comb begin
    beat_next = cfg_in;
    if (!in_valid || taken) begin
      beat_next = '0;
    end else if (addressed) begin
      beat_next[41:39] = in_hop - 1'b1;
    end else if (broadcast) begin
      beat_next[15:8] = in_data[15:8] - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out <= '0;
    end else begin
      cfg_out <= beat_next;
    end
  end

  // stage the low two thirds of an entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (taken && in_kind == KIND_CTX_LO) begin
      staging[31:0] <= in_data;
    end else if (taken && in_kind == KIND_CTX_MID) begin
      staging[63:32] <= in_data;
    end
  end

  // write entries and parameters from taken beats
  assign ctx_write_en    = taken && (in_kind == KIND_CTX_HI);
  assign ctx_write_row   = in_address[4];
  assign ctx_write_index = in_address[3:0];
  assign ctx_write_data  = {in_data[12:0], staging};

  // Parameter writes take effect one cycle late to keep the wide decode off
  // the input pins. A START beat for the slot never follows that closely.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      param_write_en <= 1'b0;
      param_slot     <= 1'b0;
      param_index    <= '0;
      param_value    <= '0;
    end else begin
      param_write_en <= taken && (in_kind == KIND_PARAM);
      param_slot     <= in_address[6];
      param_index    <= in_address[5:0];
      param_value    <= in_data[15:0];
    end
  end

  // capture II and slot of the next kernel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ii_minus1 <= '0;
      slot      <= 1'b0;
    end else if (start_received) begin
      ii_minus1 <= in_data[3:0];
      slot      <= in_data[4];
    end
  end

  // The address generators reset on the START beat and take their bases from
  // the incoming slot, before the slot register switches.
  assign slot_next = start_received ? in_data[4] : slot;

  // count down to the start and stop edges
  always_comb begin
    if (start_received) begin
      start_count_next = in_data[15:8];
    end else if (start_count != 8'd0) begin
      start_count_next = start_count - 1'b1;
    end else begin
      start_count_next = '0;
    end
  end

  always_comb begin
    if (stop_received) begin
      stop_count_next = in_data[15:8];
    end else if (stop_count != 8'd0) begin
      stop_count_next = stop_count - 1'b1;
    end else begin
      stop_count_next = '0;
    end
  end

  // flag the cycles whose ending edges start and stop the kernel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_count <= '0;
      stop_count  <= '0;
      start_event <= 1'b0;
      stop_event  <= 1'b0;
    end else begin
      start_count <= start_count_next;
      stop_count  <= stop_count_next;
      start_event <= (start_count_next == 8'd1);
      stop_event  <= (stop_count_next == 8'd1);
    end
  end

endmodule

`default_nettype wire
