// Table bank SRAM wrapper, one 256x256 macro.
module cle_bank_ram (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd
);

  logic sram_enable;

  // Issue registers sit in the scan chains, so shifting must never select the macro.
  assign sram_enable = ce & ~scan_enable;

  fakeram7_256x256 u_sram (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk),
    .ce_in   (sram_enable)
  );

endmodule
