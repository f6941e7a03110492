// Segment crossbar and the two frame accumulator buffers, laid out in 64 bit slices.
module cle_scatter #(
  parameter int EDGES = 832
) (
  input  logic                  clk,
  input  logic                  scan_enable,
  input  logic [7:0][2:0]       seg_valid,
  input  logic [7:0][2:0][4:0]  seg_group,
  input  logic [7:0][2:0][63:0] seg_mask,
  input  logic [7:0]            seg_frame,
  input  logic [1:0]            clear,
  output logic [1:0][EDGES-1:0] buffer
);

  localparam int GROUPS = EDGES / 64;
  localparam int SEGMENTS = 24;

  logic [1:0][GROUPS-1:0][SEGMENTS-1:0] select;   // buffer, group, segment
  logic [1:0][GROUPS-1:0]               group_enable;
  logic [1:0][GROUPS-1:0]               group_clk;

  // SEGMENT DECODE
  // Each segment's frame and group are decoded once here, and the select lines then run across all slices.
  for (genvar b = 0; b < 8; b++) begin : gen_bank
    for (genvar k = 0; k < 3; k++) begin : gen_segment
      for (genvar p = 0; p < 2; p++) begin : gen_buffer
        for (genvar g = 0; g < GROUPS; g++) begin : gen_group
          assign select[p][g][3*b+k] = seg_valid[b][k] & (seg_frame[b] == 1'(p)) & (seg_group[b][k] == 5'(g));
        end
      end
    end
  end

  // GROUP CLOCK GATES
  for (genvar p = 0; p < 2; p++) begin : gen_gate_buffer
    for (genvar g = 0; g < GROUPS; g++) begin : gen_gate_group
      assign group_enable[p][g] = clear[p] | (|select[p][g]);

      cle_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (group_enable[p][g]),
        .test_enable (scan_enable),
        .gated_clk   (group_clk[p][g])
      );
    end
  end

  // BIT SLICES
  // Slice i takes mask bit i of every segment and holds edge 64g+i of every group in both buffers.
  for (genvar i = 0; i < 64; i++) begin : gen_slice
    logic [SEGMENTS-1:0] column;

    for (genvar b = 0; b < 8; b++) begin : gen_column_bank
      for (genvar k = 0; k < 3; k++) begin : gen_column_segment
        assign column[3*b+k] = seg_mask[b][k][i];
      end
    end

    for (genvar p = 0; p < 2; p++) begin : gen_buffer
      for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        logic hit;
        logic accumulator;   // no reset, cleared by the readout

        assign hit = |(select[p][g] & column);

        always_ff @(posedge group_clk[p][g]) begin
          accumulator <= ~clear[p] & (accumulator | hit);
        end

        assign buffer[p][64*g+i] = accumulator;
      end
    end
  end

endmodule
