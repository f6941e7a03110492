`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CORE_CHAINS = 8;
  localparam int MAX_CYCLES = 16384;
  localparam int MIN_COMPARED = 64;          // bits a flush match must cover
  localparam real CLK_PERIOD = 10.0;         // 100 MHz shift
  localparam real REG_CLK_PERIOD = 13.0;     // kept apart from clk, so a stage on the wrong clock breaks its chain

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ingest_valid = 1'b0;
  wire          ingest_ready;
  logic [39:0]  ingest_voxel = '0;
  logic         ingest_frame_end = 1'b0;
  logic         ingest_reserved = 1'b0;
  logic         load_valid = 1'b0;
  wire          load_ready;
  logic [12:0]  load_addr = '0;
  logic [63:0]  load_data = '0;
  wire          result_valid;
  logic         result_ready = 1'b0;
  wire          result_last;
  wire [255:0]  result_data;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  wire          reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire [31:0]   reg_rdata;
  logic         scan_enable = 1'b1;
  logic [8:0]   scan_in = '0;
  wire [8:0]    scan_out;

  cle_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ingest_valid     (ingest_valid),
    .ingest_ready     (ingest_ready),
    .ingest_voxel     (ingest_voxel),
    .ingest_frame_end (ingest_frame_end),
    .ingest_reserved  (ingest_reserved),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_addr        (load_addr),
    .load_data        (load_data),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_last      (result_last),
    .result_data      (result_data),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // SRAM PROBES
  `include "scan_probes.svh"

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // NETLIST FIGURES
  int length [CHAINS];
  int parity [CHAINS];
  int cycles_clk;
  int cycles_reg_clk;
  int scan_flops;
  int chained;
  int seed_clk = 1;
  int seed_reg_clk = 2;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      parity[chain] = 0;
      if ($value$plusargs($sformatf("length_%0d=%%d", chain), value))
        length[chain] = value;
      if ($value$plusargs($sformatf("parity_%0d=%%d", chain), value))
        parity[chain] = value;
    end
    if (!$value$plusargs("cycles_clk=%d", cycles_clk))
      cycles_clk = 0;
    if (!$value$plusargs("cycles_reg_clk=%d", cycles_reg_clk))
      cycles_reg_clk = 0;
    if (!$value$plusargs("scan_flops=%d", scan_flops))
      scan_flops = 0;
    if (!$value$plusargs("chained=%d", chained))
      chained = -1;
    void'($value$plusargs("seed=%d", seed_clk));
    seed_reg_clk = seed_clk + 1;
  end

  // SRAM ENABLE WATCH
  // Both clock edges are sampled, so a ce_in that is high only around the capture edge is seen.
  int sram_hits [SRAMS];
  int sram_first [SRAMS];
  int core_cycle = 0;

  initial
    for (int index = 0; index < SRAMS; index++) begin
      sram_hits[index] = 0;
      sram_first[index] = -1;
    end

  always @(posedge clk or negedge clk)
    if (scan_enable === 1'b1)
      for (int index = 0; index < SRAMS; index++)
        if (sram_enable[index] !== 1'b0) begin
          if (sram_hits[index] == 0)
            sram_first[index] = core_cycle;
          sram_hits[index]++;
        end

  // SHIFT
  logic shifted_in [CHAINS][MAX_CYCLES];
  logic shifted_out [CHAINS][MAX_CYCLES];
  bit core_done = 1'b0;
  bit register_done = 1'b0;

  initial begin
    #1;
    for (int cycle = 0; cycle < cycles_clk; cycle++) begin
      @(negedge clk);
      core_cycle = cycle;
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        shifted_in[chain][cycle] = $random(seed_clk);
        scan_in[chain] = shifted_in[chain][cycle];
      end
      ingest_valid = $random(seed_clk);
      ingest_voxel = {$random(seed_clk), $random(seed_clk)};
      ingest_frame_end = $random(seed_clk);
      load_valid = $random(seed_clk);
      load_addr = $random(seed_clk);
      load_data = {$random(seed_clk), $random(seed_clk)};
      result_ready = $random(seed_clk);
    end
    core_done = 1'b1;
  end

  initial begin
    #1;
    for (int cycle = 0; cycle < cycles_reg_clk; cycle++) begin
      @(negedge reg_clk);
      for (int chain = CORE_CHAINS; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        shifted_in[chain][cycle] = $random(seed_reg_clk);
        scan_in[chain] = shifted_in[chain][cycle];
      end
      reg_req = $random(seed_reg_clk);
      reg_write = $random(seed_reg_clk);
      reg_addr = $random(seed_reg_clk);
      reg_wdata = $random(seed_reg_clk);
    end
    register_done = 1'b1;
  end

  // CHAIN CHECKS
  // Output bit n must equal input bit n - delay, inverted when the chain inverts.
  function automatic bit stream_matches(int chain, int cycles, int delay, int invert);
    for (int cycle = delay; cycle < cycles; cycle++)
      if (shifted_out[chain][cycle] !== (shifted_in[chain][cycle - delay] ^ invert[0]))
        return 1'b0;
    return 1'b1;
  endfunction

  int misses = 0;

  task automatic check_chain(int chain);
    int cycles;
    int flush_length;
    int flush_invert;
    int first_judged;
    int compared;
    int wrong;
    int unknown;
    string clock_name;
    string stages_text;
    string flush_text;
    string polarity_text;
    string wrong_text;
    string verdict_text;
    bit pass;

    cycles = chain < CORE_CHAINS ? cycles_clk : cycles_reg_clk;
    clock_name = chain < CORE_CHAINS ? "clk" : "reg_clk";

    flush_length = 0;
    flush_invert = 0;
    for (int delay = 1; delay <= cycles - MIN_COMPARED && flush_length == 0; delay++)
      for (int invert = 0; invert < 2 && flush_length == 0; invert++)
        if (stream_matches(chain, cycles, delay, invert)) begin
          flush_length = delay;
          flush_invert = invert;
        end

    // Without a traced length only the last bits are judged, and only for unknowns
    first_judged = length[chain] > 0 ? length[chain] : cycles - MIN_COMPARED;
    compared = 0;
    wrong = 0;
    unknown = 0;
    for (int cycle = first_judged; cycle < cycles; cycle++) begin
      compared++;
      if (shifted_out[chain][cycle] !== 1'b0 && shifted_out[chain][cycle] !== 1'b1)
        unknown++;
      else if (length[chain] > 0 && shifted_out[chain][cycle] !== (shifted_in[chain][cycle - length[chain]] ^ parity[chain][0]))
        wrong++;
    end

    pass = length[chain] > 0 && flush_length == length[chain] && flush_invert == parity[chain]
           && compared >= MIN_COMPARED && wrong == 0 && unknown == 0;
    if (!pass)
      misses++;

    stages_text = "none";
    wrong_text = "-";
    if (length[chain] > 0) begin
      stages_text = $sformatf("%0d", length[chain]);
      wrong_text = $sformatf("%0d", wrong);
    end
    flush_text = "none";
    polarity_text = "-";
    if (flush_length > 0) begin
      flush_text = $sformatf("%0d", flush_length);
      polarity_text = flush_invert ? "inverting" : "noninverting";
    end
    verdict_text = pass ? "PASS" : "MISS";
    $display("chain %0d  %-7s  stages %-5s  flush %-5s  %-12s  compared %-5d  mismatches %-5s  unknown %-5d  %s",
             chain, clock_name, stages_text, flush_text, polarity_text, compared, wrong_text, unknown, verdict_text);
  endtask

  task automatic check_flops();
    bit pass;
    pass = scan_flops > 0 && chained == scan_flops;
    if (!pass)
      misses++;
    $display("flops    %0d scan flops in the netlist, %0d on the chains  %s", scan_flops, chained, pass ? "PASS" : "MISS");
  endtask

  task automatic check_srams();
    int enabled;
    enabled = 0;
    for (int index = 0; index < SRAMS; index++)
      if (sram_hits[index] > 0) begin
        enabled++;
        $display("sram     %s ce_in high or unknown at %0d clock edges with scan_enable high, first in cycle %0d",
                 sram_name[index], sram_hits[index], sram_first[index]);
      end
    if (enabled > 0)
      misses++;
    $display("srams    %0d macros, %0d enabled while shifting  %s", SRAMS, enabled, enabled == 0 ? "PASS" : "MISS");
  endtask

  initial begin
    #2;
    if (cycles_clk < 2 * MIN_COMPARED || cycles_clk > MAX_CYCLES || cycles_reg_clk < 2 * MIN_COMPARED || cycles_reg_clk > MAX_CYCLES) begin
      $display("SCAN FAIL: shift lengths %0d and %0d cycles are out of range", cycles_clk, cycles_reg_clk);
      $fatal(1);
    end
    wait (core_done && register_done);
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);
    check_flops();
    check_srams();
    if (misses == 0)
      $display("SCAN PASS");
    else begin
      $display("SCAN FAIL: %0d of %0d checks missed", misses, CHAINS + 2);
      $fatal(1);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(CLK_PERIOD * (MAX_CYCLES + 100) + REG_CLK_PERIOD * (MAX_CYCLES + 100));
    $display("SCAN FAIL: watchdog");
    $fatal(1);
  end

endmodule
