// Context banks

`default_nettype none

module kieserite_context_banks #(
  parameter bit COMPARE = 1'b0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        sram_run,
  input  wire        write_en,
  input  wire        write_slot,
  input  wire [8:0]  write_addr,
  input  wire [31:0] write_data,
  input  wire        read_en,
  input  wire        read_slot,
  input  wire [8:0]  read_addr,
  output wire [31:0] read_data,
  output wire [31:0] compare_data,
  output wire        compare_lost
);

  localparam int BANKS = 4;

  logic [1:0]  write_bank;
  logic [1:0]  read_bank;
  logic [31:0] bank_rdata [BANKS];
  logic [31:0] bank_q [BANKS];
  logic [BANKS-1:0] read_issued;
  logic [1:0]  read_bank_d1;
  logic [1:0]  read_bank_d2;

  assign write_bank = {write_slot, write_addr[8]};
  assign read_bank  = {read_slot, read_addr[8]};

  // Read the other slot at the same address beside each read
  // Its banks are never those of the read, so both reads run in the same cycle. A write to the
  // bank that the comparison reads goes first, and the loader counts the word as a mismatch.
  logic [1:0]       compare_bank;
  logic [BANKS-1:0] bank_compare;

  assign compare_bank = {!read_slot, read_addr[8]};

  if (COMPARE) begin : g_compare
    assign compare_lost = read_en && write_en && write_bank == compare_bank;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign bank_compare[bank] = read_en && compare_bank == 2'(bank) && !(write_en && write_bank == 2'(bank));
    end
  end else begin : g_compare
    assign compare_lost = 1'b0;
    assign bank_compare = '0;
  end

  // Banks 0 and 1 hold slot 0, banks 2 and 3 slot 1
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_en && write_bank == 2'(bank);
    assign bank_read  = read_en && read_bank == 2'(bank) && !bank_write;

    kieserite_sram u_sram (
      .clk   (clk),
      .run   (sram_run),
      .enable(bank_write || bank_read || bank_compare[bank]),
      .write (bank_write),
      .addr  (bank_write ? write_addr[7:0] : read_addr[7:0]),
      .wdata (write_data),
      .wmask (32'hFFFF_FFFF),
      .rdata (bank_rdata[bank])
    );

    // Capture the macro output with nothing in front, because its clock to output takes most of the cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_q[bank] <= '0;
      end else if (read_issued[bank]) begin
        bank_q[bank] <= bank_rdata[bank];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_issued[bank] <= 1'b0;
      end else begin
        read_issued[bank] <= bank_read || bank_compare[bank];
      end
    end
  end

  // Select the bank that was read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_d1 <= '0;
      read_bank_d2 <= '0;
    end else begin
      read_bank_d1 <= read_bank;
      read_bank_d2 <= read_bank_d1;
    end
  end

  assign read_data    = bank_q[read_bank_d2];
  assign compare_data = bank_q[{!read_bank_d2[1], read_bank_d2[0]}];

endmodule

`default_nettype wire
