// Register port: four-phase reg_clk front end, bridge into clk, core registers and counters.
module cle_register_port #(
  parameter int EDGES = 832
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        bridge_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,      // only the counters are writable
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] reg_rdata,
  input  logic        frame_done,
  input  logic [3:0]  table_errors,
  input  logic        row_dropped,
  input  logic [3:0]  status
);

  localparam int BEATS = (EDGES + 255) / 256;
  localparam int CHAIN_ROWS = (EDGES + 191) / 192;
  localparam logic [31:0] ID_VALUE = 32'h434C_4501;
  localparam logic [31:0] PARAMS_VALUE = {8'h00, 4'(CHAIN_ROWS), 4'(BEATS), 16'(EDGES)};

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_PARAMS = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FRAMES = 8'h03;
  localparam logic [7:0] ADDR_TABLE_ERRORS = 8'h04;
  localparam logic [7:0] ADDR_ROW_DROPS = 8'h05;

  logic        start;
  logic        finish;
  logic        req_out;
  logic        ack_sync;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [15:0] hold_wdata;

  logic        req_sync;
  logic        ack;
  logic        access;
  logic [31:0] read_value;
  logic [31:0] read_data;

  logic        write_frames;
  logic        write_table_errors;
  logic        write_row_drops;
  logic        frame_event;
  logic [3:0]  error_event;
  logic        drop_event;
  logic [15:0] frames;
  logic [15:0] table_error_count;
  logic [15:0] row_drop_count;

  // REG_CLK FRONT END
  assign start = reg_req & ~reg_ack & ~req_out & ~ack_sync;
  assign finish = req_out & ack_sync;

  // The hold registers have no reset, so a reset can never move them under the core's capture.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      req_out <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        req_out <= 1'b1;
      end else if (finish) begin
        req_out <= 1'b0;
      end

      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (finish) begin
      reg_rdata <= read_data;
    end
  end

  cle_synchronizer u_ack_sync (
    .clk (reg_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // CLK HALF OF THE BRIDGE
  cle_synchronizer u_req_sync (
    .clk (clk),
    .d   (req_out),
    .q   (req_sync)
  );

  // The access also waits for bridge_rst_n. The reset clears ack while the request may still
  // be high, and the same request must not be served a second time.
  assign access = req_sync & ~ack & core_rst_n & bridge_rst_n;

  always_ff @(posedge clk) begin
    if (!bridge_rst_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access && !hold_write) begin
      read_data <= read_value;
    end
  end

  // REGISTER READ
  always_comb begin
    case (hold_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_PARAMS: read_value = PARAMS_VALUE;
      ADDR_STATUS: read_value = {28'b0, status};
      ADDR_FRAMES: read_value = {16'b0, frames};
      ADDR_TABLE_ERRORS: read_value = {16'b0, table_error_count};
      ADDR_ROW_DROPS: read_value = {16'b0, row_drop_count};
      default: read_value = 32'b0;
    endcase
  end

  // COUNTERS
  // Events are registered first because they come from across the strip.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_event <= 1'b0;
      error_event <= 4'b0;
      drop_event <= 1'b0;
    end else begin
      frame_event <= frame_done;
      error_event <= table_errors;
      drop_event <= row_dropped;
    end
  end

  assign write_frames = access & hold_write & (hold_addr == ADDR_FRAMES);
  assign write_table_errors = access & hold_write & (hold_addr == ADDR_TABLE_ERRORS);
  assign write_row_drops = access & hold_write & (hold_addr == ADDR_ROW_DROPS);

  // A write and an event in the same cycle give the written value plus the event.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frames <= 16'b0;
      table_error_count <= 16'b0;
      row_drop_count <= 16'b0;
    end else begin
      frames <= (write_frames ? hold_wdata : frames) + {15'b0, frame_event};
      table_error_count <= (write_table_errors ? hold_wdata : table_error_count) + {12'b0, error_event};
      row_drop_count <= (write_row_drops ? hold_wdata : row_drop_count) + {15'b0, drop_event};
    end
  end

endmodule
