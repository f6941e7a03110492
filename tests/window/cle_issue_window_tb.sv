// Issue window unit testbench, replaying the reference model's per-cycle traces.
`timescale 1ns/1ps

module cle_issue_window_tb;

  logic            clk = 1'b0;
  logic            rst_n;
  logic [7:0]      offer_pending;
  logic [7:0][2:0] offer_bank;
  logic [7:0][6:0] offer_row;
  logic [7:0]      offer_frame;
  logic [3:0]      take_count;
  logic [7:0]      bank_blocked;
  logic [7:0]      link_valid;
  logic [7:0][6:0] link_row;
  logic [7:0]      link_frame;
  logic [7:0][2:0] link_depth;
  logic [7:0]      grant_valid;
  logic [7:0][7:0] grant_addr;
  logic [7:0]      grant_frame;
  logic [7:0][2:0] grant_depth;
  logic [1:0]      frame_open;
  logic [1:0]      frame_entered;
  logic [1:0]      bank_busy;
  logic [1:0]      frame_complete;
  logic [3:0]      entry_count;
  logic [1:0]      frame_pending;

  cle_issue_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .offer_pending  (offer_pending),
    .offer_bank     (offer_bank),
    .offer_row      (offer_row),
    .offer_frame    (offer_frame),
    .take_count     (take_count),
    .bank_blocked   (bank_blocked),
    .link_valid     (link_valid),
    .link_row       (link_row),
    .link_frame     (link_frame),
    .link_depth     (link_depth),
    .grant_valid    (grant_valid),
    .grant_addr     (grant_addr),
    .grant_frame    (grant_frame),
    .grant_depth    (grant_depth),
    .frame_open     (frame_open),
    .frame_entered  (frame_entered),
    .bank_busy      (bank_busy),
    .frame_complete (frame_complete),
    .entry_count    (entry_count),
    .frame_pending  (frame_pending)
  );

  always #5 clk = ~clk;

  // EXPECTED OUTPUTS OF ONE CYCLE
  logic [3:0]      expect_take_count;
  logic [7:0]      expect_grant_valid;
  logic [7:0][7:0] expect_grant_addr;
  logic [7:0]      expect_grant_frame;
  logic [7:0][2:0] expect_grant_depth;
  logic [1:0]      expect_frame_complete;
  logic [3:0]      expect_entry_count;
  logic [1:0]      expect_frame_pending;

  string traces[$];
  int    passed = 0;
  int    failed = 0;

  // Returns an empty string when every output matches.
  function automatic string compare_outputs();
    if (take_count !== expect_take_count)
      return $sformatf("take_count %0d, expected %0d", take_count, expect_take_count);
    if (grant_valid !== expect_grant_valid)
      return $sformatf("grant_valid %b, expected %b", grant_valid, expect_grant_valid);
    for (int bank = 0; bank < 8; bank++) begin
      if (!expect_grant_valid[bank])
        continue;
      if (grant_addr[bank] !== expect_grant_addr[bank])
        return $sformatf("bank %0d grant_addr %h, expected %h", bank, grant_addr[bank], expect_grant_addr[bank]);
      if (grant_frame[bank] !== expect_grant_frame[bank])
        return $sformatf("bank %0d grant_frame %b, expected %b", bank, grant_frame[bank], expect_grant_frame[bank]);
      if (grant_depth[bank] !== expect_grant_depth[bank])
        return $sformatf("bank %0d grant_depth %0d, expected %0d", bank, grant_depth[bank], expect_grant_depth[bank]);
    end
    if (frame_complete !== expect_frame_complete)
      return $sformatf("frame_complete %b, expected %b", frame_complete, expect_frame_complete);
    if (entry_count !== expect_entry_count)
      return $sformatf("entry_count %0d, expected %0d", entry_count, expect_entry_count);
    if (frame_pending !== expect_frame_pending)
      return $sformatf("frame_pending %b, expected %b", frame_pending, expect_frame_pending);
    return "";
  endfunction

  task automatic run_trace(input string path, output bit ok);
    int    file;
    int    line_number;
    int    cycle;
    int    fields;
    string text;
    string mismatch;
    logic  reset_field;

    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL %s: cannot open the trace", path);
      return;
    end

    line_number = 0;
    cycle = 0;
    while ($fgets(text, file) != 0) begin
      line_number++;
      if (text.len() < 2 || text[0] == "#")
        continue;

      // INPUTS AND EXPECTED OUTPUTS
      fields = $sscanf(text, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       reset_field, offer_pending, offer_bank, offer_row, offer_frame,
                       bank_blocked, link_valid, link_row, link_frame, link_depth,
                       frame_open, frame_entered, bank_busy,
                       expect_take_count, expect_grant_valid, expect_grant_addr,
                       expect_grant_frame, expect_grant_depth, expect_frame_complete,
                       expect_entry_count, expect_frame_pending);
      if (fields != 21) begin
        $display("FAIL %s line %0d: %0d fields read, 21 expected", path, line_number, fields);
        $fclose(file);
        return;
      end
      rst_n = reset_field;

      // COMPARE BEFORE THE CLOCK EDGE
      #1;
      if (rst_n) begin
        mismatch = compare_outputs();
        if (mismatch != "") begin
          $display("FAIL %s line %0d, cycle %0d: %s", path, line_number, cycle, mismatch);
          $fclose(file);
          @(negedge clk);
          return;
        end
      end
      @(negedge clk);
      cycle++;
    end
    $fclose(file);
    $display("pass %s: %0d cycles", path, cycle);
    ok = 1'b1;
  endtask

  initial begin
    string path;
    bit    ok;

    if ($value$plusargs("trace=%s", path)) begin
      traces.push_back(path);
    end
    else begin
      traces.push_back("tests/cases/window_hashed.txt");
      traces.push_back("tests/cases/window_cluttered.txt");
      traces.push_back("tests/cases/window_chain_boundary.txt");
      traces.push_back("tests/cases/window_loader_links.txt");
      traces.push_back("tests/cases/window_two_frames.txt");
    end

    rst_n = 1'b0;
    offer_pending = '0;
    offer_bank = '0;
    offer_row = '0;
    offer_frame = '0;
    bank_blocked = '0;
    link_valid = '0;
    link_row = '0;
    link_frame = '0;
    link_depth = '0;
    frame_open = '0;
    frame_entered = '0;
    bank_busy = '0;
    @(negedge clk);

    foreach (traces[k]) begin
      run_trace(traces[k], ok);
      if (ok)
        passed++;
      else
        failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    $display("FAIL watchdog: the traces did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
