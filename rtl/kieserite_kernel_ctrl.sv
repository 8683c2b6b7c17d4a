// Kernel controller

`default_nettype none

module kieserite_kernel_ctrl #(
  parameter int PAGES = 1,
  parameter bit REUSE = 1'b0
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         queue_valid,
  input  wire         queue_slot,
  input  wire [3:0]   queue_ii_minus1,
  input  wire [19:0]  queue_run_length,
  input  wire         queue_load_page,
  input  wire         queue_store_page,
  output wire         queue_pop,
  output wire         load_start,
  output wire         load_slot,
  input  wire         load_done,
  input  wire         load_other_match,
  input  wire [1:0]   slot_loaded,
  input  wire [1:0]   slot_written,
  output logic [45:0] beat,
  output wire         done_valid,
  output wire         done_slot,
  input  wire         done_ready,
  output wire         running,
  output wire         running_slot,
  input  wire         egress_pending,
  input  wire         egress_page,
  output wire         kernel_load_page,
  output wire         kernel_store_page
);

  localparam logic [2:0] KIND_START = 3'd4;
  localparam logic [2:0] KIND_STOP  = 3'd5;
  localparam logic [7:0] COUNTDOWN  = 8'd8;

  // The tiles stop at the end of the ninth cycle after the STOP beat leaves this controller (chain
  // register, then the countdown of 8), and the drain takes 8 more, so the status request follows the
  // STOP beat by 17 cycles.
  localparam logic [19:0] STOP_TO_DRAINED = 20'd16;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    START,
    RUN,
    DRAIN,
    REPORT
  } state_t;

  state_t      state;
  logic        slot;
  logic [3:0]  ii_minus1;
  logic [19:0] run_length;
  logic [19:0] count;

  logic        take;
  logic        take_resident;

  assign queue_pop    = (state == IDLE) && take;
  assign load_start   = queue_pop && !take_resident;
  assign load_slot    = queue_slot;
  assign running      = (state != IDLE);
  assign running_slot = slot;
  assign done_valid   = (state == REPORT);
  assign done_slot    = slot;

  // Step through load, run and drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      slot       <= 1'b0;
      ii_minus1  <= '0;
      run_length <= '0;
      count      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            slot       <= queue_slot;
            ii_minus1  <= queue_ii_minus1;
            run_length <= queue_run_length;
          end
          if (take && take_resident && queue_run_length == 20'd0) begin
            count <= STOP_TO_DRAINED;
            state <= DRAIN;
          end else if (take && take_resident) begin
            state <= START;
          end else if (take) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (load_done && run_length == 20'd0) begin
            count <= STOP_TO_DRAINED;
            state <= DRAIN;
          end else if (load_done) begin
            state <= START;
          end
        end
        START: begin
          count <= run_length - 1'b1;
          state <= RUN;
        end
        RUN: begin
          if (count == 20'd0) begin
            count <= STOP_TO_DRAINED - 1'b1;
            state <= DRAIN;
          end else begin
            count <= count - 1'b1;
          end
        end
        DRAIN: begin
          if (count == 20'd0) begin
            state <= REPORT;
          end else begin
            count <= count - 1'b1;
          end
        end
        REPORT: begin
          if (done_ready) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Take the pages of the slot
  // A kernel waits while the egress feeder has reads to issue on its store page, so that its stores
  // cannot overwrite a word before the feeder has read it.
  if (PAGES > 1) begin : g_pages
    logic load_page_q;
    logic store_page_q;

    assign take = queue_valid && !(egress_pending && egress_page == queue_store_page);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_page_q  <= 1'b0;
        store_page_q <= 1'b0;
      end else if (queue_pop) begin
        load_page_q  <= queue_load_page;
        store_page_q <= queue_store_page;
      end
    end

    assign kernel_load_page  = load_page_q;
    assign kernel_store_page = store_page_q;
  end else begin : g_pages
    assign take              = queue_valid;
    assign kernel_load_page  = 1'b0;
    assign kernel_store_page = 1'b0;
  end

  // Keep the resident slots
  // A set bit means that the tiles hold exactly the slot's contexts, so its START skips the load.
  // Every load clears both bits as it begins. At its end the loaded slot is resident, and the other
  // one too where every word matched and the slot stayed loaded. An accepted CTX_WRITE header
  // clears its own slot's bit and wins over a load that ends in the same cycle.
  if (REUSE) begin : g_resident
    logic [1:0] resident;

    assign take_resident = resident[queue_slot];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        resident <= '0;
      end else begin
        for (int s = 0; s < 2; s++) begin
          if (slot_written[s]) begin
            resident[s] <= 1'b0;
          end else if (load_start) begin
            resident[s] <= 1'b0;
          end else if (state == LOAD && load_done) begin
            resident[s] <= (slot == 1'(s)) || (load_other_match && slot_loaded[s]);
          end
        end
      end
    end
  end else begin : g_resident
    assign take_resident = 1'b0;
  end

  // Issue the START and STOP beats
  always_comb begin
    beat = '0;
    if (state == START) begin
      beat = {1'b1, KIND_START, 3'd0, 7'd0, 16'd0, COUNTDOWN, 3'd0, slot, ii_minus1};
    end else if (state == RUN && count == 20'd0) begin
      beat = {1'b1, KIND_STOP, 3'd0, 7'd0, 16'd0, COUNTDOWN, 8'd0};
    end
  end

endmodule

`default_nettype wire
