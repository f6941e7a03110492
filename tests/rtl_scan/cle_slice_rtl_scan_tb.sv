module cle_slice_rtl_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int RESET_EDGES = 6;            // rst_n low, clk edges
  localparam int REG_RESET_EDGES = 6;        // reg_rst_n low, reg_clk edges
  localparam int PHASE_CYCLES = 40;
  localparam int DRAIN_CYCLES = 24;
  localparam int WAIT_CYCLES = 64;           // clk cycles before a beat or word is given up
  localparam int REG_WAIT = 32;              // reg_clk cycles before a handshake phase is given up
  localparam int FRAMES = 2;
  localparam int FRAME_BEATS = 3;
  localparam int REPORT_LIMIT = 20;
  localparam realtime WATCHDOG = 4us;
  localparam logic [7:0] ADDR_ID = 8'h00;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ingest_valid = 1'b0;
  logic         ingest_ready;
  logic [39:0]  ingest_voxel = '0;
  logic         ingest_frame_end = 1'b0;
  logic         ingest_reserved = 1'b0;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [12:0]  load_addr = '0;
  logic [63:0]  load_data = '0;
  logic         result_valid;
  logic         result_ready = 1'b1;
  logic         result_last;
  logic [255:0] result_data;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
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
  real period_ns = 1.111;

  initial begin
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // The register clock starts off the core clock's edges.
  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // MISSES
  string stage = "power-up reset";
  int    misses = 0;
  int    checks = 0;

  function automatic void miss(string text);
    misses++;
    if (misses <= REPORT_LIMIT)
      $display("MISS %0.3f ns (%s): %s", $realtime, stage, text);
  endfunction

  task automatic finish_run();
    if (misses > REPORT_LIMIT)
      $display("%0d more misses not printed", misses - REPORT_LIMIT);
    $display("scan_out checked %0d times, %0d misses", checks, misses);
    if (misses == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d checks of scan_out or the handshakes missed", misses);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG);
    miss("watchdog, the run did not reach its end");
    finish_run();
  end

  // SCAN_OUT CHECKS
  function automatic void check_scan_out(string where);
    checks++;
    if (scan_out !== 9'b0)
      miss($sformatf("scan_out = %b at %s, scan_enable %b", scan_out, where, scan_enable));
  endfunction

  initial begin
    #1ps;
    check_scan_out("start");
  end

  always @(scan_out)
    check_scan_out("a change");

  always @(posedge clk)
    check_scan_out("a clk edge");

  always @(posedge reg_clk)
    check_scan_out("a reg_clk edge");

  // INPUT NOISE
  // Data fields carry noise between transfers, because the slice samples them only at a transfer.
  always @(posedge clk)
    scan_in <= 9'($urandom);

  always @(negedge clk) begin
    if (!ingest_valid) begin
      ingest_voxel = {8'($urandom), 32'($urandom)};
      ingest_frame_end = 1'($urandom);
    end
    if (!load_valid) begin
      load_addr = 13'($urandom);
      load_data = {32'($urandom), 32'($urandom)};
    end
  end

  always @(negedge reg_clk) begin
    if (!reg_req) begin
      reg_addr = 8'($urandom);
      reg_wdata = 32'($urandom);
      reg_write = 1'($urandom);
    end
  end

  // TRANSFERS
  // Ready is a register, and the value seen at the falling edge holds at the next rising edge.
  task automatic ingest_beat(input logic [39:0] voxels, input logic frame_end);
    int waited;
    @(negedge clk);
    ingest_valid = 1'b1;
    ingest_voxel = voxels;
    ingest_frame_end = frame_end;
    waited = 0;
    while (ingest_ready !== 1'b1 && waited < WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (ingest_ready !== 1'b1)
      miss($sformatf("ingest beat not taken in %0d cycles", WAIT_CYCLES));
    @(posedge clk);
    @(negedge clk);
    ingest_valid = 1'b0;
  endtask

  task automatic load_word(input logic [12:0] address, input logic [63:0] data);
    int waited;
    @(negedge clk);
    load_valid = 1'b1;
    load_addr = address;
    load_data = data;
    waited = 0;
    while (load_ready !== 1'b1 && waited < WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (load_ready !== 1'b1)
      miss($sformatf("table word %h not taken in %0d cycles", address, WAIT_CYCLES));
    @(posedge clk);
    @(negedge clk);
    load_valid = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < REG_WAIT);
    if (reg_ack !== 1'b1)
      miss($sformatf("no reg_ack in %0d reg_clk cycles", REG_WAIT));
    data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_WAIT);
    if (reg_ack !== 1'b0)
      miss($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", REG_WAIT));
  endtask

  // TABLE ROW AND FRAMES
  localparam logic [9:0] VOXEL = 10'd300;

  task automatic load_row();
    logic [255:0] row;
    logic [2:0]   bank;
    logic [7:0]   row_index;
    row = '0;
    row[69:0] = {1'b1, 5'd0, 32'($urandom), 32'($urandom)};
    bank = VOXEL[2:0] ^ VOXEL[5:3] ^ VOXEL[8:6];
    row_index = {1'b0, VOXEL[9:3]};
    for (int word = 0; word < 4; word++)
      load_word({bank, row_index, 2'(word)}, row[64*word +: 64]);
  endtask

  task automatic send_frames();
    logic [39:0] voxels;
    for (int frame = 0; frame < FRAMES; frame++)
      for (int beat = 0; beat < FRAME_BEATS; beat++) begin
        voxels = {8'($urandom), 32'($urandom)};
        if (frame == 0 && beat == 0)
          voxels[9:0] = VOXEL;
        ingest_beat(voxels, beat == FRAME_BEATS - 1);
      end
  endtask

  // SEQUENCE
  logic [31:0] id_value;

  initial begin
    // power-up reset
    fork
      begin
        repeat (RESET_EDGES)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_EDGES)
          @(posedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    repeat (4)
      @(negedge reg_clk);

    stage = "functional traffic";
    fork
      load_row();
      send_frames();
      register_read(ADDR_ID, id_value);
    join
    repeat (DRAIN_CYCLES)
      @(negedge clk);

    // No transfer is offered while scan_enable is high, because scan shift gives the core no
    // functional meaning and a handshake there would judge the core, not scan_out.
    stage = "scan enabled";
    scan_enable = 1'b1;
    repeat (PHASE_CYCLES)
      @(negedge clk);

    stage = "scan disabled again";
    scan_enable = 1'b0;
    repeat (PHASE_CYCLES)
      @(negedge clk);

    check_scan_out("the end");
    finish_run();
  end

endmodule
