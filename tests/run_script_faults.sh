#!/bin/bash
set -u
cd "$(dirname "$0")/.."

cases=tests/cases
scratch=build/checks/faults
mkdir -p "$scratch"
failures=0
runs=0

# expect STATUS TEXT COMMAND...: the command exits with STATUS (0 or nonzero) and prints TEXT
expect() {
  local status=$1 text=$2
  shift 2
  runs=$((runs + 1))
  local name=$scratch/run_$runs.log
  "$@" >"$name" 2>&1
  local code=$?
  if { [ "$status" = 0 ] && [ "$code" != 0 ]; } || { [ "$status" != 0 ] && [ "$code" = 0 ]; }; then
    echo "WRONG  exit $code, expected $([ "$status" = 0 ] && echo 0 || echo nonzero): $*"
    tail -3 "$name" | sed 's/^/       /'
    failures=$((failures + 1))
  elif ! grep -qF -- "$text" "$name"; then
    echo "WRONG  no '$text' from: $*"
    tail -3 "$name" | sed 's/^/       /'
    failures=$((failures + 1))
  else
    echo "right  exit $code, '$text': $*"
  fi
}

# FOUR-STATE SIMULATION
expect 0 "four_state_sim PASS" python3 scripts/four_state_sim.py $cases/four_state/good.f
expect 1 "rpt_valid is x" python3 scripts/four_state_sim.py $cases/four_state/broken.f

# CURRENT DENSITY
expect 0 "check_em PASS" python3 scripts/check_em.py $cases/check_em/grid.def $cases/check_em/within
expect 1 "Metal5 reaches 78.1% of the LEF limit" \
  python3 scripts/check_em.py $cases/check_em/grid.def $cases/check_em/over
expect 1 "no current leaves the VDD tap at 95.00,49.00" \
  python3 scripts/check_em.py $cases/check_em/grid.def $cases/check_em/no_tap_current

# CLOCK REPORT
clock_case() {
  env CLOCK_DB=$cases/clock_report/$1.def CLOCK_SDC=$cases/clock_report/clock.sdc \
    openroad -no_splash -exit scripts/clock_report.tcl
}
expect 0 "clock_report PASS" clock_case balanced
expect 1 "u_store.u_sram.u_macro/A_CLK arrives" clock_case late_macro
expect 1 "clock_registers_net drives 9 loads" clock_case wide_leaf

# SCAN SHIFT
expect 0 "check_scan_shift PASS" \
  python3 scripts/check_scan_shift.py $cases/scan_shift/scan_good.v $cases/scan_shift/chains.txt scan_case
expect 1 "chain 0 (clk_core, 5 flops)" \
  python3 scripts/check_scan_shift.py $cases/scan_shift/scan_broken.v $cases/scan_shift/chains.txt scan_case
expect 1 "chain 0 (clk_core, 5 flops)" \
  python3 scripts/check_scan_shift.py $cases/scan_shift/scan_broken.v $cases/scan_shift/chains.json scan_case

# SUPPLY TAPS AND GRID LAYERS
expect 0 "check_grid PASS" python3 scripts/check_grid.py $cases/check_grid/taps_as_specified.def
expect 1 "the tap at north 3/10 is VSS" python3 scripts/check_grid.py $cases/check_grid/taps_swapped.def

# HAND-OFF VIEWS
# The models and boundary SDCs name their SPEF beside them, so they are checked from a folder
# that also holds a nominal SPEF header and its corner copies, made as make views makes them.
views=$scratch/views
rm -rf $views
mkdir -p $views
cp $cases/check_views/*.lib $cases/check_views/*.sdc $views/
cat > $views/tbd.spef <<'SPEF'
*SPEF "IEEE 1481-1998"
*DESIGN "tbd"
*DATE "0"
*VENDOR "none"
*PROGRAM "run_script_faults.sh"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk I
SPEF
for corner in slow fast; do
  env VIEWS_SPEF=$views/tbd.spef VIEWS_CORNER=$corner VIEWS_CORNER_SPEF=$views/tbd_$corner.spef \
    openroad -no_init -no_splash -exit flow/views/scale_spef.tcl > $scratch/scale_spef_$corner.log 2>&1
done

views_case() {
  python3 scripts/check_views.py $cases/check_views/ports.v flow/spef_corners.tcl $cases/check_views/$1 \
    $(for view in "${@:2}"; do echo $views/$view; done)
}
expect 0 "check_views PASS" views_case good.lef good.lib good_fast.sdc
expect 1 "turned.lef: data_out[1] is input, the RTL has output" views_case turned.lef good.lib
expect 1 "covered.lef: the obstruction on TopMetal2 covers pin VDD" views_case covered.lef good.lib
expect 1 "area.lib: area 186.500 um2 against the LEF's outline 20 x 10" views_case good.lef area.lib
expect 1 "narrow.lib lacks pin data_in[3] (input)" views_case good.lef narrow.lib
expect 1 "can't read the views" views_case good.lef absent.lib
expect 1 "nominal.lib: the slow corner is built on tbd.spef at *C_UNIT 1 PF, where sign-off scales it to 1.12 PF" \
  views_case good.lef nominal.lib
expect 1 "nominal_fast.sdc: the fast corner is built on tbd.spef at *C_UNIT 1 PF, where sign-off scales it to 0.88 PF" \
  views_case good.lef good.lib nominal_fast.sdc
expect 1 "placement.lib: the slow corner is built on 'parasitics estimated from placement'" \
  views_case good.lef placement.lib

# BOUNDARY SDC: the port delays move by the clock tree's insertion delay, so a database
# without a tree stops the script
boundary_case() {
  local platform=$FLOW_HOME/platforms/ihp-sg13g2
  printf 'read_lef %s\nread_lef %s\nread_def %s\nwrite_db %s\n' $platform/lef/sg13g2_tech.lef \
    $platform/lef/sg13g2_stdcell.lef $cases/boundary_sdc/$1.def $scratch/$1.odb > $scratch/$1_load.tcl
  openroad -no_init -no_splash -exit $scratch/$1_load.tcl || return 1
  env VIEWS_DB=$scratch/$1.odb VIEWS_LIBERTY=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    VIEWS_SOURCE_SDC=$cases/boundary_sdc/ports.sdc VIEWS_PARASITICS=placement VIEWS_PLATFORM=$platform \
    VIEWS_CORNER=slow VIEWS_OUT_SDC=$scratch/$1_boundary.sdc \
    openroad -no_init -no_splash -threads 1 -exit flow/views/boundary_sdc.tcl
}
expect 0 "boundary SDC: 4 port delays moved to the clock ports, inner exceptions left out: 1" boundary_case tree
expect 1 "clk_core clocks 2 registers straight from its port" boundary_case no_tree

# ECO STAGE: it stops on a missing routed database and on an unknown step, before reading any
eco_case() {
  make --no-print-directory -f flow/flow.mk eco-step FLOW_VARIANT=eco_fault ECO_SOURCE=$PWD/$scratch/$1 ECO_STEP=$2
}
mkdir -p $scratch/eco_empty
: > $scratch/eco_empty/5_route.odb
: > $scratch/eco_empty/5_route.sdc
expect 1 "FLW-0981" eco_case eco_missing repair
expect 1 "FLW-0984" eco_case eco_empty tidy

# ECO ROUND FROM AN ECO VARIANT: without a route report, its own count must be 0, and a source
# whose ECO route ended with violations stops the round before any session
eco_round_case() {
  make --no-print-directory -f flow/flow.mk eco FLOW_WORK=$PWD/$scratch/eco_round ECO_FROM=$1 ECO_VARIANT=eco_round_out
}
mkdir -p $scratch/eco_round/results/ihp-sg13g2/tbd/dirty $scratch/eco_round/logs/ihp-sg13g2/tbd/dirty
: > $scratch/eco_round/results/ihp-sg13g2/tbd/dirty/5_route.odb
echo "ECO route: 3 routing violations, 1 antenna repair rounds" \
  > $scratch/eco_round/logs/ihp-sg13g2/tbd/dirty/5_4_eco_repair.log
rm -f $scratch/eco_round/reports/ihp-sg13g2/tbd/dirty/5_route_drc.rpt
expect 1 "grep -q \"^ECO route: 0 routing violations\"" eco_round_case dirty

# RISK FIGURES
expect 0 "risk_figures DONE" python3 scripts/risk_figures.py $cases/risk_figures/good
expect 1 "sta.tsv:3: slack 'six' is not a number" python3 scripts/risk_figures.py $cases/risk_figures/torn

# LAYER RC FIT: it stops on a missing database and on a placed one without wires
layer_rc_case() {
  make --no-print-directory -f flow/flow.mk layer-rc RC_DB=$1 RC_OUT=$PWD/$scratch/layer_rc.tcl
}
platform=$FLOW_HOME/platforms/ihp-sg13g2
printf 'read_lef %s\nread_lef %s\nread_def %s\nwrite_db %s\n' $platform/lef/sg13g2_tech.lef \
  $platform/lef/sg13g2_stdcell.lef $cases/boundary_sdc/tree.def $scratch/unrouted.odb > $scratch/unrouted_load.tcl
openroad -no_init -no_splash -exit $scratch/unrouted_load.tcl > $scratch/unrouted_load.log 2>&1
expect 1 "fit_layer_rc: RC_DB $scratch/absent.odb can't be read" layer_rc_case $scratch/absent.odb
expect 1 "fit_layer_rc: $scratch/unrouted.odb holds no routed wires" layer_rc_case $scratch/unrouted.odb

# REGISTER ACTIVITY: the isolated run prints no power window
expect 0 "register_activity DONE" python3 scripts/register_activity.py --out $scratch/activity_workload
expect 1 "the bench printed no FIGURE workload_from_ns for +test=isolated" \
  python3 scripts/register_activity.py --test isolated --out $scratch/activity_isolated

if [ "$failures" != 0 ]; then
  echo "SCRIPT FAULTS FAIL: $failures cases went wrong"
  exit 1
fi
echo "SCRIPT FAULTS PASS: every check passes its good case and fails its bad one"
