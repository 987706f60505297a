# ALNWICK-TBD: track-before-detect Viterbi integrator

`tbd` is the track-before-detect integrator of the airport bird-detection radar
processor. It takes one 512 x 16 magnitude map per subdwell and beam, eight cells a
cycle, links successive maps as a trellis in eight add-compare-select lanes, thresholds
the accumulated metrics per Doppler bin and traces each detection six subdwells back
before reporting it to the tracker. It also carries the beamformer's 144-bit sample bus
across the die in two `clk_smp` cycles. The block is one flat level in IHP SG13G2 at
120 MHz, with sixteen 512x64 SRAM macros (two ping-pong metric banks and eight
backpointer subdwells).

![Layout of run S16's final database (release 1.0.1), drawn by `make layout-image`: macro field on the west, logic field on the east, the grid's TopMetal straps over both](runs/s16-final.png)

Release 1.0 (commit ed5fd01) is **signed off**. Run S11 is one `make signoff` from a clean
checkout of commit 0f960d1, on an empty build folder, left alone from start to end: its
sign-off step gives `SIGNOFF PASS tbd: 29 passed`, all twelve project steps pass, and it
took 3 h 56 min on 14 threads, within the 5 hours allowed. Its release run, `signoff run
signoff/tbd.toml --release` on S11's final database, gives `SIGNOFF PASS tbd: 30 passed`,
with the lock and the record checks included. S11 repeats runs S9 and S10 to the digit
(setup +0.037 ns, hold +0.043 ns, 223.69 mW; its record check compares every figure with
S9's in `runs/signoff.csv`), so the figures below, which name S9, are S10's and S11's too.
S9 was the first `make signoff` of this flow to pass, and release 1.0 was cut from it; S10
is that release from a clean checkout, which took 5 h 48 min with the views and steps one
after another. 0f960d1 changes only the order of `make signoff`'s last part.
`runs/signoff.rst` records each run with its commits. S11's figures come from commit
0f960d1, as checked out; run S13, a clean `make signoff` of 166112a on a new machine shared
with other runs, gave the same figures in 5 h 04 min.

Release 1.0.1 repairs four functional defects of release 1.0, which framing faults, a
tracker that holds `rpt_ready` low, an `APPLY` write at a map start and a register-port
reset can reach (review table, Defects found after release 1.0): three threshold banks in
rotation, a stale limit at the start of map m+3 that also stops running tracebacks, and a
served flag in the register port. Its hand-off views are built at sign-off's capacitance
scale for each corner, and its ECO stage gives the traceback's `read_doppler_late`
registers their clock through one more buffer (useful skew, `runs/eco-skew.rst`), which
mends the setup miss of run S14 (-0.013 ns). Everything else is release 1.0's: the rest of the flow,
the floorplan, the constraints and the targets. Release 1.0.1 (commit e3fdd37) is **not signed
off**, because its layout breaks the antenna rule at one macro input (243 against 200; next
paragraph). Run S16, one `make signoff` from a clean clone of d0bb2f0 on an empty build folder,
fast-forwarded to e3fdd37 in global route, before the ECO stage that first reads the changed
files, ended in one invocation with `SIGNOFF PASS tbd: 29 passed; not applicable: lock,
frozen, rebuilt, levels, faults` and `12 passed, 0 failed`. It meets setup (+0.065 ns) and
hold (+0.045 ns) in both modes at every corner. Its second ECO round changed nothing and kept
the first round's database, which saved 31 minutes against S15, but S16 still took 5 h 10
min, over the 5 hours allowed (`runs/signoff.rst`); that target stays open. S16's figures
come from commit e3fdd37's files.

Release 1.0.1's layout breaks the kit's antenna rule at one macro input, which sign-off's
antenna check does not show: measured on run S16's GDS with the SRAMs' layouts in it, and
with a driver or a diode counted only from the metal that joins it, the address pin
`A_ADDR[6]` of `u_metric_store/gen_bank[1].gen_macro[2]` reaches 243 on Metal3 against the
technology LEF's 200 (review table, Defect found after release 1.0.1). Release 1.0's
layout, which has the same flow there, was not measured. The flow now puts a diode beside
each macro input and each cell input that a macro output drives (`flow/macro_diodes.tcl`),
and `make signoff` runs that measure on the final GDS (`make antenna-strict`). With the
diodes the route changes, and in run S17 the traceback step path then ended in a
`sg13g2_nand3_1` that drives one register over 394 um of route: `repair_timing` has no move
on such a stage, and the first ECO round missed setup by 0.232 ns. The ECO stage now puts a
buffer after such a gate before its repair (`flow/eco.tcl`, weak gates on long wires).

Release 1.0.2 (commit fca15de) is release 1.0.1 with the macro diodes and the ECO's
buffers after weak gates. Its layout, run S18's final database, passes sign-off and the
strict antenna check, but no single `make signoff` has yet passed from end to end with it,
so it is **not signed off** by the rule: run S18 is `make signoff` in S17's clone and build
folder, whose stages to the detailed route were up to date for its files, so it ran the two
ECO rounds, the finish and the thirteen steps (3 h 55 min), and its sign-off step failed on
the record alone: 64,780 endpoints under the exceptions, against 64,810 recorded from
release 1.0.1, a count that must match. With the record renewed from the same database,
`signoff run signoff/tbd.toml -D variant=eco2` on it (run S18b) gives `SIGNOFF PASS tbd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`.
The other twelve steps passed, the strict antenna check among them: no gate at a macro is
flagged, and 7 gates on 3 nets at 200.2 to 200.3 on Metal4 stand within the measure's
allowance of 220. It meets setup (+0.070 ns) and hold (+0.042 ns) in both modes at every
corner, at 227.17 mW. Its figures come from commit 25e9771's flow (the route stages as at
276b9b7, unchanged since) and the record of fca15de (`runs/signoff.rst`, runs S17, S18 and
S18b).

The power work of release 1.1 (register clock gates by group, clock trees of buffers sized
by load, per-corner ECO hold budgets) is set aside on branch `power-1.1` (its last commit, e962a4a, is also in this branch's history) until release
1.0.1 has landed; its records stay in `runs/` (`power.rst`, `clock-power.rst`,
`power-levers.rst`, `eco-budgets.rst`), and the tools that measure power by kind and unit
stay on this branch.

## Releases

| Release | Commit | `make signoff` runs | Power, slow corner, workload | Worst func setup / hold | Status |
|---|---|---|---|---|---|
| 1.0 | ed5fd01 | S9 (the run it was cut from), S10 (clean checkout of ed5fd01), S11 and S13 (clean checkouts of 0f960d1 and 166112a, same figures) | 223.7 mW | +0.037 / +0.043 ns | signed off |
| 1.0.1 | e3fdd37 | S16 (clean checkout of d0bb2f0, fast-forwarded to e3fdd37 in global route; SIGNOFF PASS, 12 of 12 steps), S14 and S15 before it, see `runs/signoff.rst` | 226.76 mW (S16) | +0.065 / +0.045 ns (S16) | not signed off: its layout breaks the antenna rule at one macro input (243 against 200); also open: `make signoff` time (5 h 10 min) |
| 1.0.2 | fca15de | S18 (`make signoff` in S17's clone and build folder from the ECO stage; 12 of 13 steps, its sign-off step failed on the record's excepted endpoints alone), S18b (`signoff run` on S18's final database against the renewed record: SIGNOFF PASS, 29 passed), S17 before them; see `runs/signoff.rst` | 227.17 mW (S18) | +0.070 / +0.042 ns (S18) | not signed off: no single `make signoff` has passed from end to end (S18's failed on the record alone); its layout passes sign-off (S18b) and the strict antenna check; also open: `make signoff` time from a clean checkout (not measured) |
| 1.1 | not cut; branch `power-1.1` | S12 (candidate of dc7db7d, in its ECO rounds when recorded) | target at most 201 mW; 178.0 mW estimated on global route with the gates and the sized clock buffers (run K3) | -0.751 ns on global route (K3); -0.693 ns on S12's routed database | set aside |

A release is rebuilt from its commit: check the commit out into a clean folder and run `make
signoff`, which builds everything from the committed files and ends with the sign-off and
the project's own steps. Git tags are not part of the branch, so the table, not a tag, names
each release's commit. Release 1.0.1 changes the RTL, the testbench, the hand-off views and
the ECO's source of its corner scales, and none of its files is needed to rebuild 1.0. No
ECO script or metal-change patch of release 1.0 went out of use: the ECO stage
(`flow/eco.tcl`) is part of every `make signoff`.

## Targets and results

Bench figures are from `signoff run signoff/tbd.toml --only lock,design,bench,coverage,mutants`
at commit e8d5e1f (release 1.0's RTL), and again from run S9's sign-off; the gated RTL of
commit caf4664 gives the same bench figures. Routed and sign-off
figures are from run S9 (RTL e8d5e1f, stages as committed at 8312949, the second ECO round's
final database) where the row names S9, and from run S6 where it names S6; see `runs/`.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Cells a map, times lanes | at most 8,192 | 1,024 x 8 = 8,192 | bench `workload` | met |
| Traceback, decision to report | at most 15 cycles | 13 | bench `isolated` | met |
| Sample bus, west to east | exactly 2 `clk_smp` cycles | 2 | bench `sample` | met |
| Traceback start rate at peak | one every 2 cycles | 0.5 a cycle | bench `workload` | met |
| Setup, routed, slow corner | 0 | release 1.0.2: +0.070 ns func; release 1.0.1: +0.065 ns func, +5.99 ns shift; release 1.0: +0.037 ns func, +5.96 ns shift | run S18 sign-off; run S16 sign-off; run S9 sign-off | met |
| Hold, routed, all corners | 0 | release 1.0.2: +0.042 ns func (fast); release 1.0.1: +0.045 ns func (fast), +0.045 ns shift (fast); +0.063 ns typical, +0.095 ns slow; release 1.0: +0.043 ns func (fast) | run S18 sign-off; run S16 sign-off; run S9 sign-off | met |
| Clock trees | fanout 8, slew 150 ps, SRAM clock no later than its read register, port skew 1.2 ns | worst slew 110.24 ps; worst port skew 0.40 ns; every clock net within fanout 8, every SRAM clock in time at slow and fast | run S9 sign-off and own clock report | met |
| Global route | no overflow | 0 | runs S8 and S9 | met |
| Routing, antennas | no violation | 0 router violations, 0 antenna | run S9 sign-off | met |
| Antennas, a driver or diode counted from the metal that joins it, the SRAMs' layouts included | the technology LEF's cumulative 200 (`make antenna-strict`, a cumulative metal ratio of at most 220 stands) | release 1.0.2: no gate at a macro flagged, 7 gates on 3 nets at 200.2 to 200.3 on Metal4 (stand); release 1.0.1: `A_ADDR[6]` of `gen_bank[1].gen_macro[2]` at 243 on Metal3 | run S18's final GDS (`make antenna-strict` in its `make signoff`); run S16's GDS | met for release 1.0.2; missed for release 1.0.1 |
| DRC | no violation | 0 | run S9 sign-off | met |
| LVS | match | match | run S9 sign-off | met |
| Electrical | Liberty's and the SDC's limits | 0 slew, 0 capacitance, 0 fanout pins | run S9 sign-off | met |
| Scan | ten chains, shift simulation | ten chains, 1,899-bit pattern through every chain | run S9, own scan check | met |
| Peak power, release 1.0 | measured on the workload | 223.7 mW slow, 273 mW typical (227.6 mA a rail) | run S9 sign-off and its typical drop check | measured |
| Peak power, release 1.1 | at most 201 mW slow on the same workload and window (a sign-off goal on branch `power-1.1`) | 178.0 mW on run K3's global route (the gates and the sized clock buffers), 198.4 mW on run S12's (the gates alone), from `make power-breakdown`; release 1.0 229.1 mW on the same estimate | runs K3 and S12, not signed off | set aside |
| Static IR drop, each rail | 1.6% at the peak power | release 1.0.1: 0.93% slow, 0.90% typical (worst rail); release 1.0: 0.89% and 0.90% slow | run S16's drop steps; run S9, signoff's ir at both corners | met |
| Current density | 70% of the LEF's DC limit at 1.25 x | release 1.0.1: 54.1% (Metal5); release 1.0: 53.6% (Metal5 macro straps) | run S16 and run S9, own check | met |
| Outline | 1.5:1, long axis east-west, 8.09 to 8.11 mm2 | die 3,478.08 x 2,328.72 um (8.10 mm2), fixed in the flow | run S9 sign-off (goals) | met |
| Cell count | the statement's estimate of about 30,000 placed; planned 80,863 at synthesis (see below) | 81,404 at synthesis, 108,033 placed | run S9 | planned size held |
| `make signoff` time | under 5 hours | release 1.0.1: 5 h 10 min (S16), 5 h 34 min (S15) and 5 h 11 min (S14) on 14 threads; global route's first `repair_design` alone takes 46 min on one thread. Release 1.0: 3 h 56 min (S11) | runs S16, S15, S14 and S11 | missed for release 1.0.1, open |

The statement's estimate of about 30,000 placed cells does not hold for this function: the
window select, the line buffer, the queues and the register file alone take over 60,000
cells at any lane count. The planned size is therefore the synthesized count at the RTL
freeze, derived in the specification (Sizes and margins). The placed count adds the clock
trees, repair buffers and antenna diodes; `runs/signoff.rst` gives it by kind.

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes
  (`doc/integration.rst`) and the review table (`doc/design_review.rst`: both reviews,
  the review of release 1.0 and the defects found after it and after release 1.0.1).
- The whole RTL at full size (`rtl/`), the Python reference model (`model/`), the
  generated cases (`tests/cases/`, from `tests/gen_cases.py`) and the twelve-run bench
  (`tb/tbd_tb.sv`). The four defects found after release 1.0 each have a test that fails
  on release 1.0's RTL and passes on release 1.0.1's (`threshold_banks` in the `apply` run,
  `shift_copies` in `dwells`, the `macro_reads` run and `request_resets` in `resets`).
  Every run passes at commit 0f9bd00, with coverage (702 of 702 lines, 336 of 342
  branches) and the mutant bars (28 of 30, 20 of 20 in control logic) passing
  (`signoff run --only lock,design,bench,coverage,mutants`) and the same two survivors as
  release 1.0.
- The power tools: `make register-activity` (each register's share of load cycles in the
  workload window, on RTL) and `make power-breakdown` (power by kind and unit on any
  database), with release 1.0's breakdown in `runs/power.rst`.
- Constraints for `func` and `shift` (`constraints/`), the flow to GDS with the project's
  floorplan, macro field and regions, pins, grid, taps, scan stitching, clock trunks with
  a tree below each tap, SRAM clock and read-register placement, fanout trees split per
  channel, a diode beside each macro input and each cell input that a macro output drives,
  repair on global-route parasitics, and two ECO rounds on the routed database, the first
  of which gives the traceback's `read_doppler_late` registers their clock through one more
  buffer, while each puts a buffer after a weak gate that drives one load over a long wire
  on a path short of the setup margin (`flow/`), with its CI checks through placement.
- Sign-off: the final databases of runs S9, S10 and S11 (release 1.0), S16 (release 1.0.1) and S18 (release 1.0.2, in run S18b after the record's renewal) pass every check of `signoff` (SIGNOFF
  PASS, 28, 29, 29, 29 and 29 passed): setup and hold in both modes at all three corners, clock trees, electrical
  limits, routing, DRC, LVS, antennas, equivalence, gate-level simulation, power, the grid
  and its drop. The project's own steps on it pass too (`make signoff-checks`, 12 passed, 0 failed in S11 and S16; 12 of 13 in S18, whose sign-off step failed on the record alone): the views, drop at both corners, scan shift, clock trees with the SRAM clocks, current density, the drop split, taps and grid layers, floorplan, four-state simulation and the known risks.
- The power grid: static drop and current density at 1.25 times within their limits
  (runs S3, S5, S6 and S9; figures in the table above).
- The drop split by layer (`scripts/ir_split.py`) rebuilds the solver's network exactly
  and agrees with its drop within 0.1% on S6's results.
- Hand-off views built by `make views` (GDS, LEF, Liberty at three corners, netlist,
  SPEF at each corner, plain SDC for both modes, SDC against the clock ports at each
  corner), checked against the RTL's ports and against sign-off's capacitance scale at each
  corner. Each corner's model and boundary SDC are written from the extraction at that
  scale. The integration notes' insertion delays are from the views of S18's final
  database (`eco2`), and their tap currents and sample-bus figures are S9's.
- The project's own scripts for what `signoff` does not measure (`scripts/`), each seen
  to fail on its bad input (`tests/run_script_faults.sh`, `make test-ir-split`, `make
  test-antenna-strict`: a gate without a diode, one whose diode joins only through Metal4,
  which the kit's own deck passes, and one at a cumulative 233 each fail; a diode joined on
  Metal1 and a cumulative 213 pass).

Open: `tb/pending` is the project's one list of open items, a row each with its figure,
which sign-off reads too. It holds release 1.0.1's antenna fault at a macro input (mended
in release 1.0.2's layout), release 1.0.2's want of one `make signoff` that passes from end
to end, `make signoff`'s time (5 h 10 min for release 1.0.1 in S16; not measured from a
clean checkout for release 1.0.2), release 1.1 (set aside on branch `power-1.1`), the ECO's per-corner budgets of that
branch, the `clk_core` insertion spread, the backpointer write mask's load and the two
surviving mutants.

Decided and left as it is: the eastern 400 um of the logic field and its north-east corner
hold almost no cells, because placement at a density of 0.55 packs the logic westwards.
Run L1 filled the field at a density of 0.43, and its wires, clock tree, repair buffers and
timing all came out worse while the field's usage hardly fell (`runs/power-levers.rst`), so
the 0.55 stays.

## RTL freeze

The RTL was frozen at commit df9829e (`rtl/`, `design.json`), and since then changes only
for a reason from a report. Commit 9e8215b gives the metric bank select a register for
each macro position (run F4's sign-off path, the select into 256 load multiplexers), and
0f80545 keeps those copies and the line buffer's per-slot `column_half` copies apart in
synthesis, which had merged each set into one register. The outline no longer follows
the RTL: the flow sets the specification's die of 3,478.08 x 2,328.72 um (8.10 mm2),
which 52% utilization and 1.5:1 gave at the freeze (run F3: 80,863 cells and 4.122 mm2 with
the sixteen macros).

Two later changes answer run S1's sign-off. The core reset now releases through one stage
flop for each region (`rtl/tbd_reset_stage.v`), cleared by the pin and loaded from the
synchronizer, so every region leaves reset on the same edge, one `clk_core` cycle later
than before, and no stage drives more than 1,504 reset pins. The register port copies the
held access into core registers beside the port and makes the access a cycle later, so the
register file is reached over `clk_core` paths alone, and a write takes effect one
`clk_core` cycle later than before. The specification gives both (Resets, and Register file
and port).

## Use

The test command is

    make test

which runs the model's self-test, the check that the generated cases are unchanged,
`signoff run signoff/tbd.toml --only lock,design,bench,coverage,mutants`, the four-state
simulation, the own scripts' fault runs (the strict antenna check's among them, on three
small layouts), the flow through global placement with its
checks of constraints, macros, supplies, floorplan and scan, and `signoff run --early` on
the placed database. It prints `N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to the routed database (`make
route`, 14 threads), runs two rounds of the ECO stage on it (`make eco`: the first writes
the variant `eco` from the base route, the second the variant `eco2` from the first's
routed database, while the first's finish runs on one thread beside it; a round that
changes no cell and no net writes its source's database unchanged, with its routing, and
reports the figures that its extraction step took on it; when the second's routed
extraction still misses setup, `make eco-met` fails, the second is renamed `eco2a` and a
third round writes `eco2` from it), then runs thirteen
steps on `eco2` in three lanes beside each other, 14 threads in all (`make
signoff-checks`): `signoff run signoff/tbd.toml` with every group on 8 jobs, followed by
the clock trees with macro pins and the figures of the known risks (`make risk-figures`),
which read its parasitics; the hand-off views (`make views`, 4 threads), followed by scan
shift on the final netlist, supply taps and grid layers, floorplan targets, the
four-state simulation and the strict antenna check of the final GDS (`make antenna-strict`,
4 threads); and signoff's drop check at the slow corner and again at the typical
corner, each followed by what reads its currents (the drop split by layer,
`scripts/ir_split.py`, and current density). It prints each step's verdict, the time each
ended, and `N passed, N failed`. Run S11, from a clean checkout of 0f960d1 on 14 threads,
took 3 h 56 min from start to the end of the project steps. `make layer-rc` fits the
wire estimates (`flow/layer_rc.tcl`) again from a routed database. `make ir-em` runs the grid results alone on a final
database: signoff's drop at both corners, the split and current density.

Other targets: `make place` (placed database from a clean checkout, `NUM_CORES=4` by
default), `make place-repair` (its timing repair), `make cts`, `make route`, `make eco`, `make final`,
`make views` (GDS, LEF, Liberty at slow, typical and fast corners each in a session of its
own, netlist, SPEF at each corner, plain SDC, and SDC against the clock ports at each corner in
`build/views/`), `make report-placed`,
`make layout-image`, `make cases`, `make clean`. `FLOW_VARIANT` names the build folder
(default `base`).

`make register-activity` simulates the RTL on the bench's workload run and writes, for
every register, the share of the power window's cycles in which it loads new data, and for
every load enable and clock gate the share in which it is 1 (`build/activity/`, under a
minute).

`make power-breakdown DB=<odb> [OUT=<folder>] [SPEF=<file>] [NUM_CORES=4]` splits the
workload's power at the slow corner by kind of cell and by unit, on a placed, globally
routed or final database, in 8 to 10 minutes on 4 threads (`scripts/power_breakdown.py` and
`scripts/power_report.tcl`). The database's own netlist runs the bench's workload in
Verilator with zero-delay cell models made from the Liberty, and OpenROAD reads the
activity of the workload window, with parasitics estimated for the stage unless a SPEF is
given. It writes `instances.tsv` and `summary.txt` under `build/power/`, and fails when the
bench does not pass, a figure or a report section is missing, or the activity covers under
90% of the pins. Sign-off's `power_mw` remains the figure of record;
`scripts/signoff_power_by_kind.py` sums sign-off's own `power/instances.tsv` by the kinds
and units of a breakdown of the same database.

## Tools

The project needs, as installed on the build machine: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its `ihp-sg13g2` platform, OpenROAD,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in
`$PDK_ROOT`, Python 3, GNU make and jq.

Where `signoff` cannot judge something, the project's own scripts stand in: the scan
shift simulation (`scripts/check_scan_shift.py`), the four-state simulation after reset
(`scripts/four_state_sim.py`), the current-density check (`scripts/check_em.py`), the
clock skew and insertion report including SRAM clock pins (`scripts/clock_report.tcl`),
the drop split by layer (`scripts/ir_split.py`), the grid, tap and floorplan checks
(`scripts/check_grid.py`, `scripts/check_floorplan.tcl`), and the hand-off view check
(`scripts/check_views.py`), the figures of the known risks (`scripts/risk_figures.py`), and the strict antenna check
(`scripts/antenna_strict.py`), which runs a copy of the kit's KLayout antenna deck on the
final GDS with the macros' layouts and counts a driver or a diode only from the layer on
which the metal joins it, where sign-off's antenna check counts a diffusion that joins the
net on any layer.
The wire estimates are fitted by `scripts/fit_layer_rc.tcl` and `scripts/fit_layer_rc.py`.
The checks ran on runs S2, S3, S5, S6, S9, S10 and S11's routed databases; their results are in
`runs/signoff.rst` and `doc/spec.rst`.
