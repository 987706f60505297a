# ALNWICK-TBD: track-before-detect Viterbi integrator

`tbd` is the track-before-detect integrator of the airport bird-detection radar
processor. It takes one 512 x 16 magnitude map per subdwell and beam, eight cells a
cycle, links successive maps as a trellis in eight add-compare-select lanes, thresholds
the accumulated metrics per Doppler bin and traces each detection six subdwells back
before reporting it to the tracker. It also carries the beamformer's 144-bit sample bus
across the die in two `clk_smp` cycles. The block is one flat level in IHP SG13G2 at
120 MHz, with sixteen 512x64 SRAM macros (two ping-pong metric banks and eight
backpointer subdwells).

![Routed layout, run F4: macro field on the west, logic field on the east (fill cells left out)](runs/f4-final.png)

The block is **not signed off**. `make signoff` from a clean checkout (run S1, commit
df1b56c) rebuilds it to a routed, antenna-clean GDS with no router violation and ends
`SIGNOFF FAIL`: 24 checks pass, LVS failed on a crash of magic's extraction (`tool:` row
in `signoff/pending`), and five are open with the same figures as run F4: timing slack,
clock slew, electrical limits, static IR drop and DRC (well rules between the two macro
columns). Each stands in `signoff/pending` with its figure, and `runs/signoff.rst` gives
the causes. The flow has since been changed for those causes (runs F5 and F6), not yet
routed.

## Targets and results

Bench figures are from `signoff run signoff/tbd.toml` at commit df9829e (RTL freeze).
Placement figures are from run P10 (F4's placement, slow corner, ideal clocks, after the
placement's timing repair). Routed figures are from run F4 (RTL df9829e, flow 5646ae0)
and its sign-off run, which run S1 (`make signoff` from a clean checkout at df1b56c)
repeated to the same figures; current-flow rows are from runs F5 and F6 (flow fe6db13 and
a641eed); see `runs/`.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Cells a map, times lanes | at most 8,192 | 1,024 x 8 = 8,192 | bench `workload` | met |
| Traceback, decision to report | at most 15 cycles | 13 | bench `isolated` | met |
| Sample bus, west to east | exactly 2 `clk_smp` cycles | 2 | bench `sample` | met |
| Traceback start rate at peak | one every 2 cycles | 0.5 a cycle | bench `workload` | met |
| clk_core 120 MHz, setup after placement | WNS at least -0.42 ns | -0.07 ns (13 endpoints) | run P10 (F4's placement) | met |
| Setup, routed, slow corner | 0 | -10.67 ns (4,525 endpoints) | run F4 sign-off | open |
| Hold, routed, all corners | 0 | -2.36 ns (SRAM inputs) | run F4 sign-off | open |
| Clock trees | fanout 8, SRAM clock no later than its read register | fanout met; 26 SRAM clocks late by up to 0.51 ns; skew 3.59 ns | run F4, own clock report | open |
| Clock trees, current flow | as above | every SRAM clock 0.68 to 0.71 ns before its read registers; spread 1.28 ns (placement estimates); slews 40 to 90 ps on global route | run F5, after the tree and on global route | not yet routed |
| Setup and hold on global route, current flow | 0 | -3.07 ns (TNS -780 ns), hold -0.10 ns | run F5 | open |
| Global route | no overflow | 0 | run F4 | met |
| Routing, antennas | no violation | 0 router violations, 0 antenna | run F4 sign-off | met |
| DRC | no violation | 1,120 markers (NBL.c, NBL.d, NW.b1 between macro columns) | run F4 sign-off | open |
| LVS | match | match in run F4; run S1: not run, magic crashed in extraction | runs F4 and S1 sign-off | open (tool) |
| Scan | ten chains, shift simulation | ten chains, 1,888-bit pattern through every chain | run F4, own scan check | met |
| Peak power | measured on the workload | 281.8 mW | run F4 sign-off | measured |
| Static IR drop, each rail | 1.6% at the peak power | 2.33% VDD, 2.39% VSS | run F4 sign-off | open |
| Current density | 70% of the LEF's DC limit at 1.25 x | 72.2% (Metal5 macro straps) | run F4, own check | open |
| Outline | 1.5:1, long axis east-west | die 3,478.08 x 2,328.72 um | run F4 | met |
| Starting utilization | 52% | 52% | run F4 floorplan | met |
| Placed cells | about 30,000 | 108,495 placed (80,863 at synthesis) | run F4 | open |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes
  (`doc/integration.rst`) and the review table (`doc/design_review.rst`, both reviews).
- The whole RTL at full size (`rtl/`), the Python reference model (`model/`), the
  generated cases (`tests/cases/`, from `tests/gen_cases.py`) and the eleven-run bench
  (`tb/tbd_tb.sv`). Every run passes, coverage is 100% of lines and 98% of branches, and
  the mutant bars pass (29 of 30 and 20 of 20 caught, commit 2e21ff4).
- Constraints for `func` and `shift` (`constraints/`), the flow to GDS with the project's
  floorplan, macro field and channel regions, pins, grid, taps, scan stitching, SRAM
  clock and read-register placement (`flow/`), and its CI checks through placement.
- Hand-off views built by `make views` (GDS, LEF, Liberty at three corners, netlist,
  SPEF, plain SDC for both modes), checked against the RTL's ports.
- A full sign-off run on a routed database (run F4): `SIGNOFF OPEN`, 25 checks pass, five are open.
- The project's own scripts for what `signoff` does not measure (`scripts/`), each seen
  to fail on its bad input (`tests/run_script_faults.sh`).

Open (each stands in `signoff/pending`):

- Run F4's five sign-off misses (slack, clocks, electrical, IR drop, DRC), the project's
  clock and current-density checks, and the placed cell count, each with its figure.
- `make signoff` ran whole from a clean checkout at commit df1b56c (run S1,
  `runs/signoff.rst`, 6 h 35 min on 8 threads) and ended `SIGNOFF FAIL`: 24 checks pass,
  LVS failed because magic crashed (exit -11) while extracting, and the five open checks
  repeat F4's figures exactly. The LVS crash stands in `signoff/pending` as a `tool:` row;
  no project check stands in for it yet. Run F4's identical layout passed LVS.
- One mutant of the current draw survives: the input stage's hold branch stuck at 0. No
  sequence of the specification brings map beats while the line buffer is not ready
  (every map that does not follow a complete map starts a dwell), so the branch is not
  reached. The boundary run now reads every backpointer macro at every Doppler bin with
  each nibble bit at 0 and 1. The edge tie in lane 7 is tested for Doppler 7 but not for
  Doppler 15.
- The flow's known defects after routing (see `runs/routing.rst` and `runs/signoff.rst`).
  Run F5's flow (commit fe6db13) builds a placed clock trunk to a tap in each pin channel
  and one tree below each tap, so that no clock tree crosses a macro row, sets the macro
  columns 5 um apart for the well rules, and widens the top straps (20 um) and the Metal5
  macro straps (3 um) for the drop and the current density; F5 reached global route with
  no overflow, but none of this is yet routed or signed off. F5's worst paths on global
  route (-3.07 ns, recovery -1.77 ns) were the scan-enable and reset fanout trees
  (`flow/fanout_trees.tcl`), built on straight-line estimates and routed round the field;
  since commit a641eed they get one subtree per channel like the clock (run F6: no fanout
  net spans two channels at global placement), not yet taken further. Repair on global-route
  parasitics is left out (`SKIP_INCREMENTAL_REPAIR`): in F5 `repair_design` there slowed to
  about 1,000 nets in 5 minutes. No ECO stage on the routed database exists yet.

## RTL freeze

The RTL is frozen at commit df9829e (`rtl/`, `design.json`). From here on an RTL change
needs a reason from a report, a review or a failing test, and coverage runs in CI with the
rest of the function checks. At the freeze, synthesis (run F3) gives 80,863 cells and
4.122 mm2 with the sixteen macros (2.402 mm2 of them). 52% starting utilization and a
1.5:1 outline, long axis east-west, give a core of 7.923 mm2 and a die of 3,478.08 x
2,328.72 um (8.099 mm2).

## Use

The test command is

    make test

which runs the model's self-test, the check that the generated cases are unchanged,
`signoff run signoff/tbd.toml --only lock,design,bench,coverage,mutants`, the four-state
simulation, the own scripts' fault runs, the flow through global placement with its
checks of constraints, macros, supplies, floorplan and scan, and `signoff run --early` on
the placed database. It prints `N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to GDS (`make final`), builds
the hand-off views (`make views`), then runs `signoff run signoff/tbd.toml` with every
group and the project's own checks (`make signoff-checks`: scan shift on the final
netlist, clock trees with macro pins, current density, supply taps and grid layers,
floorplan targets, four-state simulation). It prints each step's verdict and
`N passed, N failed`.

Other targets: `make place` (placed database from a clean checkout, `NUM_CORES=4` by
default), `make place-repair` (its timing repair), `make cts`, `make route`, `make final`,
`make views` (GDS, LEF, Liberty at slow, typical and fast corners each in a session of its
own, netlist, SPEF and plain SDC in `build/views/`), `make report-placed`,
`make layout-image`, `make cases`, `make clean`. `FLOW_VARIANT` names the build folder
(default `base`).

## Tools

The project needs, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its `ihp-sg13g2` platform, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3, GNU make and jq.

Where `signoff` cannot judge something, the project's own scripts stand in: the scan
shift simulation (`scripts/check_scan_shift.py`), the four-state simulation after reset
(`scripts/four_state_sim.py`), the current-density check (`scripts/check_em.py`), the
clock skew and insertion report including SRAM clock pins (`scripts/clock_report.tcl`),
and the grid, tap and floorplan checks (`scripts/check_grid.py`,
`scripts/check_floorplan.tcl`), and the hand-off view check (`scripts/check_views.py`).
All ran on run F4's routed database; their results are in `runs/signoff.rst`.
