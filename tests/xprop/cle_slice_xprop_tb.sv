`timescale 1ns/1ps

module cle_slice_xprop_tb;

  // TIMING
  localparam real CLK_HIGH = 0.555;
  localparam real CLK_LOW = 0.556;          // 1.111 ns in all
  localparam real REG_HALF = 5.0;
  localparam real REG_START = 3.7;          // first reg_clk edge, unrelated to clk
  localparam int CORE_RESET_EDGES = 5;      // 4 required, 1 spare
  localparam int REG_RESET_EDGES = 6;       // 5 required, 1 spare
  localparam int ACT_EDGES = 3;             // synchronizer stages plus the reset edge
  localparam real ARM_DELAY = 0.1;          // ns after the edge at which the reset acts
  localparam int IDLE_REG_CYCLES = 4;
  localparam int WAIT_CYCLES = 64;
  localparam int REPORT_LIMIT = 24;
  localparam real WATCHDOG_NS = 2000.0;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PARAMS = 8'h01;
  localparam logic [7:0] ADDR_FRAMES = 8'h03;
  localparam logic [31:0] ID_VALUE = 32'h434C_4501;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ingest_valid = 1'b0;
  logic         ingest_ready;
  logic [39:0]  ingest_voxel = 'x;
  logic         ingest_frame_end = 1'bx;
  logic         ingest_reserved = 1'bx;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [12:0]  load_addr = 'x;
  logic [63:0]  load_data = 'x;
  logic         result_valid;
  logic         result_ready = 1'b1;
  logic         result_last;
  logic [255:0] result_data;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'bx;
  logic [7:0]   reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic [31:0]  reg_rdata;
  logic         scan_enable = 1'b0;
  logic [8:0]   scan_in = '0;
  logic [8:0]   scan_out;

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

  // CLOCKS
  always begin
    #CLK_HIGH clk = 1'b1;
    #CLK_LOW clk = 1'b0;
  end

  initial begin
    #REG_START;
    forever begin
      reg_clk = 1'b1;
      #REG_HALF reg_clk = 1'b0;
      #REG_HALF;
    end
  end

  // CHECKS
  // Outputs are sampled at the falling edge of their clock, half a cycle after the flops that
  // drive them have switched, so zero-delay glitches between delta cycles are never judged.
  logic core_armed = 1'b0;
  logic reg_armed = 1'b0;
  logic rdata_armed = 1'b0;
  logic core_in_reset = 1'b1;
  int   unknown_count = 0;
  int   reset_value_count = 0;
  int   mismatch_count = 0;
  int   core_samples = 0;
  int   reg_samples = 0;
  int   report_count = 0;
  string phase = "power-up reset";

  task automatic report(input string text);
    report_count++;
    if (report_count <= REPORT_LIMIT)
      $display("XPROP %s at %0.3f ns (%s)", text, $realtime, phase);
  endtask

  task automatic check_known(input string name, input logic [255:0] value, input int width);
    logic [255:0] mask;
    mask = (width == 256) ? '1 : ((256'd1 << width) - 1);
    if (^(value & mask) === 1'bx) begin
      unknown_count++;
      report($sformatf("unknown %s = %0h", name, value & mask));
    end
  endtask

  task automatic check_zero(input string name, input logic value);
    if (value !== 1'b0) begin
      reset_value_count++;
      report($sformatf("%s = %b in core reset, expected 0", name, value));
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      core_samples++;
      check_known("ingest_ready", ingest_ready, 1);
      check_known("load_ready", load_ready, 1);
      check_known("result_valid", result_valid, 1);
      check_known("result_last", result_last, 1);
      check_known("result_data", result_data, 256);
      if (core_in_reset) begin
        check_zero("ingest_ready", ingest_ready);
        check_zero("load_ready", load_ready);
        check_zero("result_valid", result_valid);
        check_zero("result_last", result_last);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_armed) begin
      reg_samples++;
      check_known("reg_ack", reg_ack, 1);
      if (rdata_armed)
        check_known("reg_rdata", reg_rdata, 32);
    end
  end

  // The SRAM model judges its pins from the first edge after the reset has acted, and reports here.
  task automatic sram_pin_unknown(input string text);
    unknown_count++;
    report(text);
  endtask

  task automatic mismatch(input string text);
    mismatch_count++;
    report(text);
  endtask

  // RESULT CAPTURE
  int            beats_seen = 0;
  logic          frame_seen = 1'b0;
  logic [255:0]  beats [0:7];

  always @(posedge clk) begin
    if (core_armed && result_valid === 1'b1 && result_ready === 1'b1) begin
      if (beats_seen < 8)
        beats[beats_seen] = result_data;
      beats_seen++;
      if (result_last === 1'b1)
        frame_seen = 1'b1;
    end
  end

  // TRANSFERS
  // Every data input is driven unknown outside its transfer, because the slice samples data only
  // at a transfer and must not let the idle value reach a control output.
  task automatic give_up(input string what);
    $display("XPROP %s did not complete at %0.3f ns", what, $realtime);
    $display("XPROP FAIL: the check could not run to its end, %0d unknown samples so far", unknown_count);
    $fatal(1);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > WAIT_CYCLES)
        give_up($sformatf("register read of %02h", address));
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    rdata_armed = 1'b1;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_addr = 'x;
    reg_write = 1'bx;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > WAIT_CYCLES)
        give_up("register acknowledge release");
    end while (reg_ack !== 1'b0);
  endtask

  task automatic load_word(input logic [12:0] address, input logic [63:0] data);
    int waited;
    @(negedge clk);
    load_valid = 1'b1;
    load_addr = address;
    load_data = data;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_CYCLES)
        give_up("load word");
    end while (load_ready !== 1'b1);
    @(negedge clk);
    load_valid = 1'b0;
    load_addr = 'x;
    load_data = 'x;
  endtask

  task automatic ingest_beat(input logic [39:0] voxels, input logic frame_end);
    int waited;
    @(negedge clk);
    ingest_valid = 1'b1;
    ingest_voxel = voxels;
    ingest_frame_end = frame_end;
    ingest_reserved = 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_CYCLES)
        give_up("ingest beat");
    end while (ingest_ready !== 1'b1);
    @(negedge clk);
    ingest_valid = 1'b0;
    ingest_voxel = 'x;
    ingest_frame_end = 1'bx;
    ingest_reserved = 1'bx;
  endtask

  // The row must be in the SRAM before it is read, or the read returns the unwritten row.
  task automatic wait_row_written();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_CYCLES)
        give_up("load_ready fall after word 3");
    end while (load_ready !== 1'b0);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_CYCLES)
        give_up("row write");
    end while (load_ready !== 1'b1);
  endtask

  // TABLE ROW
  // One voxel, repeated in all four lanes, reads one primary row with three segments: edges 0 and
  // 63 in group 0, edge 320 in group 5, and the last edge in the last group. The link is invalid.
  localparam logic [9:0] VOXEL = 10'd300;

  function automatic logic [255:0] table_row(input int groups);
    logic [255:0] row;
    row = '0;
    row[69:0] = {1'b1, 5'd0, 64'h8000_0000_0000_0001};
    row[139:70] = {1'b1, 5'd5, 64'h0000_0000_0000_0001};
    row[209:140] = {1'b1, 5'(groups - 1), 64'h8000_0000_0000_0000};
    return row;
  endfunction

  // SEQUENCE
  logic [31:0] read_value;
  logic [31:0] params;
  logic [255:0] row;
  logic [255:0] expected [0:7];
  logic [2:0]  bank;
  logic [7:0]  sram_row;
  int          edges;
  int          beat_count;
  string       netlist;

  initial begin
    if (!$value$plusargs("netlist=%s", netlist))
      netlist = "(not given)";
    $display("XPROP netlist %s", netlist);

    // power-up reset, both together
    fork
      begin
        repeat (ACT_EDGES) @(posedge clk);
        #ARM_DELAY core_armed = 1'b1;
      end
      begin
        repeat (CORE_RESET_EDGES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (ACT_EDGES) @(posedge clk);
        core_in_reset = 1'b0;
      end
      begin
        repeat (ACT_EDGES) @(posedge reg_clk);
        #ARM_DELAY reg_armed = 1'b1;
      end
      begin
        repeat (REG_RESET_EDGES) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    $display("XPROP core reset released at %0d clk edges, register-port reset at %0d reg_clk edges",
             CORE_RESET_EDGES, REG_RESET_EDGES);

    phase = "idle";
    repeat (IDLE_REG_CYCLES) @(posedge reg_clk);

    phase = "register read";
    register_read(ADDR_ID, read_value);
    if (read_value !== ID_VALUE)
      mismatch($sformatf("ID read %h, expected %h", read_value, ID_VALUE));
    register_read(ADDR_PARAMS, params);
    $display("XPROP ID %h, PARAMS %h", read_value, params);
    edges = params[15:0];
    beat_count = params[19:16];
    if (^params === 1'bx || edges < 64 || beat_count < 1 || beat_count > 8) begin
      $display("XPROP PARAMS %h cannot size the transfer", params);
      $display("XPROP FAIL: the check could not run to its end");
      $fatal(1);
    end

    phase = "load";
    row = table_row(edges / 64);
    bank = VOXEL[2:0] ^ VOXEL[5:3] ^ VOXEL[8:6];
    sram_row = {1'b0, VOXEL[9:3]};
    for (int word = 0; word < 4; word++)
      load_word({bank, sram_row, 2'(word)}, row[64*word +: 64]);
    wait_row_written();

    phase = "ingest";
    ingest_beat({4{VOXEL}}, 1'b1);

    phase = "result";
    for (int step = 0; step < WAIT_CYCLES && !frame_seen; step++)
      @(posedge clk);
    if (!frame_seen)
      give_up("result frame");
    for (int j = 0; j < 8; j++)
      expected[j] = '0;
    expected[0][0] = 1'b1;
    expected[0][63] = 1'b1;
    expected[320 / 256][320 % 256] = 1'b1;
    expected[(edges - 1) / 256][(edges - 1) % 256] = 1'b1;
    if (beats_seen != beat_count)
      mismatch($sformatf("%0d result beats, expected %0d", beats_seen, beat_count));
    for (int j = 0; j < beat_count && j < beats_seen; j++)
      if (beats[j] !== expected[j])
        mismatch($sformatf("result beat %0d is %h", j, beats[j]));

    phase = "register read";
    register_read(ADDR_FRAMES, read_value);
    if (read_value !== 32'd1)
      mismatch($sformatf("FRAMES read %h, expected 1", read_value));

    phase = "final idle";
    repeat (2) @(posedge reg_clk);

    $display("XPROP scan_out %b (not judged)", scan_out);
    $display("XPROP %0d core samples, %0d register-port samples, %0d result beats",
             core_samples, reg_samples, beats_seen);
    if (report_count > REPORT_LIMIT)
      $display("XPROP %0d more findings not printed", report_count - REPORT_LIMIT);
    if (unknown_count == 0 && reset_value_count == 0 && mismatch_count == 0) begin
      $display("XPROP PASS: no control output unknown after reset, every transfer completed");
      $finish;
    end
    $display("XPROP FAIL: %0d unknown samples, %0d wrong reset values, %0d transfer mismatches",
             unknown_count, reset_value_count, mismatch_count);
    $fatal(1);
  end

  initial begin
    #WATCHDOG_NS;
    give_up("simulation");
  end

endmodule
