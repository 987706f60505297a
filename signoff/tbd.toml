include = "signoff/tbd.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"                   # the flow variant, as make's FLOW_VARIANT

[files]
synth = "build/flow/results/ihp-sg13g2/tbd/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/tbd/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/tbd/$variant/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbd_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# DECKS
# The kit's extra rules run on one core and take over an hour on this die; the release bars
# leave them out above 10,000 cells, and so does every run here.
[decks]
extra_rules = false

# POWER
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
mode = "func"
# the specification's drop and current targets hold at the slow corner (1.08 V, 125 C)
corner = "slow_1p08V_125C"

# PORTS OUTSIDE THE LOCKED BUDGETS
# Clocks, resets and test controls are driven and loaded like the functional ports.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets, released through a two-flop reset synchronizer in each domain; rst_core_n also clears the core's release stages, one for each region, which take the synchronizer's output and so form its third stage"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers and the core's release stages, so scan controls the resets from the pins"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port/request", "u_reg_port/acknowledge"]
reason = "four-phase handshake levels of the register port, each through tbd_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port/hold_write", "u_reg_port/hold_address", "u_reg_port/hold_data"]
to = ["u_reg_port/access_write", "u_reg_port/access_address", "u_reg_port/access_data"]
reason = "held access of the register port, taken into the core-side access registers beside the port on the edge after the synchronized request rises, while the clk_reg side waits for the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port/read_hold"]
reason = "held read data of the register port, loaded into the clk_reg output register only after the synchronized acknowledge rises, while the core side holds it"

[[crossing]]
scheme = "static"
from = ["test_mode", "test_scan_en"]
reason = "test controls, held at 0 in function and at 1 in shift"

# SCAN
[[inserted]]
hold = { test_scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement; synthesis ties the scan inputs of every flop low"
