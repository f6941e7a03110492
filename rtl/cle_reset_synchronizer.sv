// Reset synchronizer that brings both edges of an active-low reset into one clock domain.
module cle_reset_synchronizer (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // The flops have no reset pin, so assertion is synchronized as well as release.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = stage2;

endmodule
