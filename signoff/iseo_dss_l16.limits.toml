# Iseo-DSS with 16 compressor lanes, the full-rate derivative: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 instances, an estimate made for 16 lanes, since synthesis settings
# alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the drop analysis: 3 mW per 256x32 and 8 mW per 64x256 at full activity.
# The figure here is added to the power that each SRAM's Liberty view already gives in the
# workload, about 3.1 mW of clock-pin energy at 1.1 GHz. The 256x32 view alone reaches its
# 3 mW, so that macro has no entry; the 64x256 takes the remainder of its 8 mW.
[power]
macro_mw = { fakeram7_64x256 = 5.0 }

# core clock, functional
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# core clock, scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# apb clock, asynchronous to the core
[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 10.0

# update lanes
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.410]

# read return
[[timing.port]]
name = "rdret_*"
modes = ["func"]
input_ns = [0.0, 0.450]

# read request; its ready input takes the interface's 360 ps
[[timing.port]]
name = "rdreq_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# record stream
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# apb
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# throughput, from the bench's FIGURE lines; 16 compressor lanes take a line every cycle
[[goal]]
figure = "bench_scan_cycles"
max = 256

[[goal]]
figure = "bench_line_rate_pct"
min = 99.0

[[goal]]
figure = "bench_stream_busy_pct"
min = 99.0

# outline: a goal on die_area_um2 follows at the derivative's RTL freeze, from its frozen netlist at 53% utilization
