kind = "block"
kit = "ihp-sg13g2"
cells = 60000                      # ceiling: twice the planned 30,000 placed cells

[limits]
ir_drop_pct = 1.6                  # 2% per rail at 1.25 times the peak workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "lane_cycles_per_map"     # 8,192 cells per map at one cell per lane and cycle
value = "bench_map_cycles * bench_lanes"
max = 8192

[[goal]]
figure = "bench_traceback_cycles"  # threshold decision to report, without contention
max = 15

[[goal]]
figure = "bench_sample_latency"    # sample bus, west edge to east edge, in clk_smp cycles
min = 2
max = 2

[[goal]]
figure = "die_area_um2"            # outline fixed at the RTL freeze: 3,478.08 x 2,328.72 um, 52% starting utilization, 1.5:1
min = 8090000
max = 8110000
