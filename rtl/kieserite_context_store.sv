// Context store of one PE

`default_nettype none

module kieserite_context_store #(
  parameter int WIDTH  = 77,
  parameter int COLUMN = 67
) (
  input  wire              clk,
  input  wire              rst_n,
  input  wire              test_mode,
  input  wire              write_en,
  input  wire [3:0]        write_index,
  input  wire [WIDTH-1:0]  write_data,
  input  wire [15:0]       read_select,
  output logic [WIDTH-1:0] read_data,
  output logic [15:0]      column
);

  logic [15:0]      entry_clk;
  logic [WIDTH-1:0] entry [16];

  // one gated clock and register per entry
  for (genvar e = 0; e < 16; e++) begin : g_entry
    logic [WIDTH-1:0] value;

    kieserite_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_en && (write_index == 4'(e))),
      .test_en   (test_mode),
      .gated_clk (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= write_data;
      end
    end

    assign entry[e]  = value;
    assign column[e] = value[COLUMN];
  end

  // read through a one-hot AND-OR multiplexer
  always_comb begin
    read_data = '0;
    for (int e = 0; e < 16; e++) begin
      read_data |= entry[e] & {WIDTH{read_select[e]}};
    end
  end

endmodule

`default_nettype wire
