kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0               # static drop per rail

[timing]
max_delay_ns = 1.111            # crossings and asynchronous inputs: one core period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111               # 900 MHz at SS
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0                # register port, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["ingest_*", "load_*"]
modes = ["func"]
input_ns = [0.0, 0.555]         # the perception spine runs the column's length
output_ns = [0.0, 0.555]        # each link's ready travels the same spine
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 0.445]         # the OR spine abuts the east edge
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]           # register port, on reg_clk
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]             # clocks, resets and scan ports
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# PORTS IN SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]             # tester timing at 100 MHz
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeram7_256x256 = 5.0 # each bank, for static IR drop

# THROUGHPUT AND LATENCY, FROM THE WORKLOAD RUN
[[goal]]
figure = "bench_hashed_voxels_per_cycle"
min = 4.0

[[goal]]
figure = "bench_cluttered_voxels_per_cycle"
min = 3.0

[[goal]]
figure = "bench_first_beat_latency_cycles"
max = 10

[[goal]]
figure = "bench_continuation_cycles"
max = 6                         # worst issue delay of a continuation row after its parent

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 68200                     # 575.37 x 118.53 um: 46% utilization of the frozen netlist at 5:1

# FRAME ABORT
[[goal]]
figure = "bench_abort_accept_cycles"
max = 3                         # the next frame's first voxel accepted within 3 cycles of an abort
