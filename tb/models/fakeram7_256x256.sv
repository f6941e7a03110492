module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  // A disabled cycle returns noise, so nothing downstream may rely on the last read.
  function automatic logic [255:0] noise();
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = $urandom;
    return value;
  endfunction

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= noise();
    end
  end

endmodule
