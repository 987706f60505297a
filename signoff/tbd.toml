include = "signoff/tbd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/tbd/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/tbd/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/tbd/base/6_final.gds"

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

# POWER
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
mode = "func"
