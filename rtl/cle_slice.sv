// Collision-bitmap lookup slice: ingest, issue window, eight table banks, loader, scatter and readout.
module cle_slice #(
  parameter int EDGES = 832
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ingest_valid,
  output logic         ingest_ready,
  input  logic [39:0]  ingest_voxel,
  input  logic         ingest_frame_end,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         ingest_reserved,   // frame abort in the next revision
  // verilator lint_on UNUSEDSIGNAL

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [12:0]  load_addr,
  input  logic [63:0]  load_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic         result_last,
  output logic [255:0] result_data,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_enable,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,           // chains are stitched in the netlist
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic reg_rst_sync_n;
  logic bridge_rst_n;

  cle_reset_synchronizer u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .rst_sync_n (core_rst_n)
  );

  cle_reset_synchronizer u_reg_reset (
    .clk        (reg_clk),
    .rst_in_n   (reg_rst_n),
    .rst_sync_n (reg_rst_sync_n)
  );

  cle_reset_synchronizer u_bridge_reset (
    .clk        (clk),
    .rst_in_n   (reg_rst_n),
    .rst_sync_n (bridge_rst_n)
  );

  // INGEST
  logic [7:0]      offer_pending;
  logic [7:0][2:0] offer_bank;
  logic [7:0][6:0] offer_row;
  logic [7:0]      offer_frame;
  logic [3:0]      take_count;
  logic [1:0]      frame_open;
  logic [1:0]      frame_entered;
  logic [1:0]      buffer_free;

  cle_ingest u_ingest (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ingest_valid     (ingest_valid),
    .ingest_ready     (ingest_ready),
    .ingest_voxel     (ingest_voxel),
    .ingest_frame_end (ingest_frame_end),
    .buffer_free      (buffer_free),
    .offer_pending    (offer_pending),
    .offer_bank       (offer_bank),
    .offer_row        (offer_row),
    .offer_frame      (offer_frame),
    .take_count       (take_count),
    .frame_open       (frame_open),
    .frame_entered    (frame_entered)
  );

  // ISSUE WINDOW
  logic [7:0]      bank_blocked;
  logic [7:0]      link_valid;
  logic [7:0][6:0] link_row;
  logic [7:0]      link_frame;
  logic [7:0][2:0] link_depth;
  logic [7:0]      grant_valid;
  logic [7:0][7:0] grant_addr;
  logic [7:0]      grant_frame;
  logic [7:0][2:0] grant_depth;
  logic [1:0]      bank_busy;
  logic [1:0]      frame_complete;
  logic [3:0]      entry_count;

  cle_issue_window u_window (
    .clk            (clk),
    .rst_n          (core_rst_n),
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
    // verilator lint_off PINCONNECTEMPTY
    .frame_pending  ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // TABLE BANKS
  logic [7:0]            write_row;
  logic [255:0]          write_data;
  logic [7:0][2:0]       seg_valid;
  logic [7:0][2:0][4:0]  seg_group;
  logic [7:0][2:0][63:0] seg_mask;
  logic [7:0]            seg_frame;
  logic [7:0]            link_pending;
  logic [7:0]            row_error;
  logic [7:0][1:0]       bank_busy_of_bank;

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    cle_bank #(
      .EDGES (EDGES)
    ) u_bank (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_enable  (scan_enable),
      .grant_valid  (grant_valid[b]),
      .grant_addr   (grant_addr[b]),
      .grant_frame  (grant_frame[b]),
      .grant_depth  (grant_depth[b]),
      .bank_blocked (bank_blocked[b]),
      .write_row    (write_row),
      .write_data   (write_data),
      .seg_valid    (seg_valid[b]),
      .seg_group    (seg_group[b]),
      .seg_mask     (seg_mask[b]),
      .seg_frame    (seg_frame[b]),
      .link_valid   (link_valid[b]),
      .link_row     (link_row[b]),
      .link_frame   (link_frame[b]),
      .link_depth   (link_depth[b]),
      .link_pending (link_pending[b]),
      .row_error    (row_error[b]),
      .bank_busy    (bank_busy_of_bank[b])
    );
  end

  always_comb begin
    bank_busy = 2'b00;
    for (int b = 0; b < 8; b++) begin
      bank_busy = bank_busy | bank_busy_of_bank[b];
    end
  end

  // LOAD PATH
  logic row_dropped;
  logic write_pending;

  cle_load u_load (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_enable   (scan_enable),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_addr     (load_addr),
    .load_data     (load_data),
    .link_pending  (link_pending),
    .bank_blocked  (bank_blocked),
    .write_row     (write_row),
    .write_data    (write_data),
    .row_dropped   (row_dropped),
    .write_pending (write_pending)
  );

  // SCATTER
  logic [1:0]            clear;
  logic [1:0][EDGES-1:0] buffer;

  cle_scatter #(
    .EDGES (EDGES)
  ) u_scatter (
    .clk         (clk),
    .scan_enable (scan_enable),
    .seg_valid   (seg_valid),
    .seg_group   (seg_group),
    .seg_mask    (seg_mask),
    .seg_frame   (seg_frame),
    .clear       (clear),
    .buffer      (buffer)
  );

  // READOUT
  logic       frame_done;
  logic [1:0] buffer_open;

  cle_readout #(
    .EDGES (EDGES)
  ) u_readout (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frame_open     (frame_open),
    .frame_complete (frame_complete),
    .buffer         (buffer),
    .buffer_free    (buffer_free),
    .clear          (clear),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_last    (result_last),
    .result_data    (result_data),
    .frame_done     (frame_done),
    .buffer_open    (buffer_open)
  );

  // REGISTER PORT
  logic [3:0] table_errors;
  logic [3:0] status;

  always_comb begin
    table_errors = 4'd0;
    for (int b = 0; b < 8; b++) begin
      table_errors = table_errors + 4'(row_error[b]);
    end
  end

  assign status = {(entry_count != 4'd0), write_pending, buffer_open};

  cle_register_port #(
    .EDGES (EDGES)
  ) u_register_port (
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .bridge_rst_n (bridge_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_sync_n),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .frame_done   (frame_done),
    .table_errors (table_errors),
    .row_dropped  (row_dropped),
    .status       (status)
  );

  // SCAN
  assign scan_out = 9'b0;

endmodule
