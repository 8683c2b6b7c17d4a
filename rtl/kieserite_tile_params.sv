// Loop parameter registers of one tile

`default_nettype none

module kieserite_tile_params #(
  parameter int PE_ROWS = 2
) (
  input  wire                      clk,
  input  wire                      rst_n,
  input  wire                      write_en,
  input  wire                      write_slot,
  input  wire  [5:0]               write_index,
  input  wire  [15:0]              write_value,
  input  wire                      load_running,
  input  wire                      base_slot,
  output logic [PE_ROWS-1:0][15:0] alpha,
  output logic [PE_ROWS-1:0][15:0] rho,
  output logic [PE_ROWS-1:0][15:0] omega,
  output logic [11:0]              load_base,
  output logic [2:0][11:0]         load_stride,
  output logic [2:0][11:0]         load_count,
  output logic [11:0]              store_base,
  output logic [2:0][11:0]         store_stride,
  output logic [2:0][11:0]         store_count
);

  localparam int WORD_PARAMS = 3 * PE_ROWS;
  localparam int ADDR_PARAMS = 14;
  localparam int ADDR_FIRST  = 6;

  logic [15:0] word_param [2][WORD_PARAMS];
  logic [11:0] addr_param [2][ADDR_PARAMS];

  // write one register of one slot
  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar i = 0; i < WORD_PARAMS; i++) begin : g_word
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_param[s][i] <= '0;
        end else if (write_en && write_slot == 1'(s) && write_index == 6'(i)) begin
          word_param[s][i] <= write_value;
        end
      end
    end

    for (genvar i = 0; i < ADDR_PARAMS; i++) begin : g_addr
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          addr_param[s][i] <= '0;
        end else if (write_en && write_slot == 1'(s) && write_index == 6'(ADDR_FIRST + i)) begin
          addr_param[s][i] <= write_value[11:0];
        end
      end
    end
  end

  // copy the next kernel's set into the running registers on its START beat
  // A running set of registers keeps the slot select out of the PE's operand and
  // address paths. Writes to a queued or running slot are refused at the top, so
  // the copy cannot go stale while the kernel runs.
  for (genvar r = 0; r < PE_ROWS; r++) begin : g_row
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        alpha[r] <= '0;
        rho[r]   <= '0;
        omega[r] <= '0;
      end else if (load_running) begin
        alpha[r] <= word_param[base_slot][3 * r];
        rho[r]   <= word_param[base_slot][3 * r + 1];
        omega[r] <= word_param[base_slot][3 * r + 2];
      end
    end
  end

  for (genvar level = 0; level < 3; level++) begin : g_level
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_stride[level]  <= '0;
        load_count[level]   <= '0;
        store_stride[level] <= '0;
        store_count[level]  <= '0;
      end else if (load_running) begin
        load_stride[level]  <= addr_param[base_slot][1 + level];
        load_count[level]   <= addr_param[base_slot][4 + level];
        store_stride[level] <= addr_param[base_slot][8 + level];
        store_count[level]  <= addr_param[base_slot][11 + level];
      end
    end
  end

  // select the bases by the slot that the address generators start on
  assign load_base  = addr_param[base_slot][0];
  assign store_base = addr_param[base_slot][7];

endmodule

`default_nettype wire
