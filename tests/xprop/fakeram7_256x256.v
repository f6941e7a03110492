`timescale 1ns/1ps

module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  localparam real READ_DELAY = 0.218;       // ns after the clock edge

  reg [255:0] memory [0:255];
  integer     row;

  // PIN CHECKS
  always @(posedge clk) begin
    if (cle_slice_xprop_tb.core_armed) begin
      if (ce_in !== 1'b0 && ce_in !== 1'b1)
        cle_slice_xprop_tb.sram_pin_unknown($sformatf("unknown ce_in of %m"));
      else if (ce_in === 1'b1 && we_in !== 1'b0 && we_in !== 1'b1)
        cle_slice_xprop_tb.sram_pin_unknown($sformatf("unknown we_in of %m"));
      else if (ce_in === 1'b1 && ^addr_in === 1'bx)
        cle_slice_xprop_tb.sram_pin_unknown($sformatf("unknown addr_in %b of %m", addr_in));
      else if (ce_in === 1'b1 && we_in === 1'b1 && ^wd_in === 1'bx)
        cle_slice_xprop_tb.sram_pin_unknown($sformatf("unknown wd_in in a write of %m"));
    end
  end

  // An unknown ce_in or we_in spoils the read data and every row that the access may have
  // written. The bench model reads noise or skips the write instead, which would hide it here.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (row = 0; row < 256; row = row + 1)
          memory[row] = {256{1'bx}};
      end
      else if (ce_in === 1'b1 && we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end
      else begin
        memory[addr_in] <= {256{1'bx}};
      end
    end

    // read, old contents on a write cycle
    if (ce_in === 1'b1 && ^addr_in !== 1'bx)
      rd_out <= #READ_DELAY memory[addr_in];
    else
      rd_out <= #READ_DELAY {256{1'bx}};
  end

endmodule
