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

The block is **not signed off**. The last complete `make signoff` from a clean checkout
(run S1, commit df1b56c) ended `SIGNOFF FAIL` with five checks open on run F4's figures:
timing slack, clock slew, electrical limits, static IR drop and DRC (well rules between the
two macro columns). LVS, which magic's crash stopped in S1, passes on S1's layout with
signoff 1.6d. The flow has since been changed for each of those causes, and run F8 (commit
08b5ae8) takes the current flow to global route with -0.16 ns on 5 endpoints, no hold miss
and no overflow, and its detailed route reached no violation; its antenna reroute,
extraction and sign-off were not reached (`runs/routing.rst`). Every miss stands in `signoff/pending` with its
figure.

## Targets and results

Bench figures are from `signoff run signoff/tbd.toml` at commit 0f80545 (the RTL that F7
and F8 synthesized). Routed and sign-off figures are from run F4 (RTL df9829e, flow
5646ae0) and its sign-off run, which run S1 (`make signoff` from a clean checkout at
df1b56c) repeated to the same figures. Current-flow rows are from run F8 (RTL 0f80545,
flow 08b5ae8) on global-route parasitics; see `runs/`.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Cells a map, times lanes | at most 8,192 | 1,024 x 8 = 8,192 | bench `workload` | met |
| Traceback, decision to report | at most 15 cycles | 13 | bench `isolated` | met |
| Sample bus, west to east | exactly 2 `clk_smp` cycles | 2 | bench `sample` | met |
| Traceback start rate at peak | one every 2 cycles | 0.5 a cycle | bench `workload` | met |
| Setup, routed, slow corner | 0 | -10.67 ns (4,525 endpoints) | run F4 sign-off | open |
| Hold, routed, all corners | 0 | -2.36 ns (SRAM inputs) | run F4 sign-off | open |
| Setup and hold on global route, current flow | 0 | -0.16 ns (5 endpoints, TNS -0.22 ns), hold 0 misses | run F8 | open (not yet routed and extracted) |
| Clock trees | fanout 8, SRAM clock no later than its read register | fanout met; 26 SRAM clocks late by up to 0.51 ns; skew 3.59 ns | run F4, own clock report | open |
| Clock trees, current flow | as above | every SRAM clock 0.69 to 0.71 ns before its read registers; every clock pin below a tap (placement estimates) | run F8, after the tree | not yet routed |
| Global route | no overflow | 0 | runs F4 and F8 | met |
| Routing, antennas | no violation | 0 router violations, 0 antenna | run F4 sign-off | met |
| DRC | no violation | 1,120 markers (NBL.c, NBL.d, NW.b1 between macro columns 0.3 um apart) | run F4 sign-off | open; the columns stand 5 um apart since run F5, not yet checked |
| LVS | match | match | run F4; run S1 with signoff 1.6d | met |
| Scan | ten chains, shift simulation | ten chains, 1,888-bit pattern through every chain | run F4, own scan check | met |
| Peak power | measured on the workload | 281.8 mW typical, 231 mW slow | runs F4 and S1 sign-off | measured |
| Static IR drop, each rail, slow corner | 1.6% at the peak power | 2.43% VDD, 2.49% VSS (10 um top straps) | run S1, signoff's ir at the slow corner | open; current grid estimated at 1.0% |
| Current density | 70% of the LEF's DC limit at 1.25 x | 72.2% (Metal5 macro straps, 2 um) | run F4, own check | open; 3 um straps estimated at 48% |
| Outline | 1.5:1, long axis east-west, 8.09 to 8.11 mm2 | die 3,478.08 x 2,328.72 um (8.10 mm2), fixed in the flow | run F8 floorplan | met |
| Placed cells | about 30,000 | 108,495 placed (80,863 at synthesis) | run F4 | open |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes
  (`doc/integration.rst`) and the review table (`doc/design_review.rst`, both reviews).
- The whole RTL at full size (`rtl/`), the Python reference model (`model/`), the
  generated cases (`tests/cases/`, from `tests/gen_cases.py`) and the eleven-run bench
  (`tb/tbd_tb.sv`). Every run passes at commit 0f80545, with coverage and the mutant bars
  passing (`signoff run --only lock,design,bench,coverage,mutants`).
- Constraints for `func` and `shift` (`constraints/`), the flow to GDS with the project's
  floorplan, macro field and regions, pins, grid, taps, scan stitching, clock trunks with
  a tree below each tap, SRAM clock and read-register placement, fanout trees split per
  channel, and repair on global-route parasitics (`flow/`), with its CI checks through
  placement.
- Hand-off views built by `make views` (GDS, LEF, Liberty at three corners, netlist,
  SPEF, plain SDC for both modes), checked against the RTL's ports (run F4).
- LVS: signoff's own check passes on run S1's layout with signoff 1.6d, so the `tool:`
  row is gone and no project check stands in for LVS.
- The project's own scripts for what `signoff` does not measure (`scripts/`), each seen
  to fail on its bad input (`tests/run_script_faults.sh`, `make test-ir-split`).

Open (each miss stands in `signoff/pending` with its figure):

- Run F8 is the current flow to global route (-0.16 ns on 5 endpoints, hold 0, slew 6,
  capacitance 1, fanout 1, 0 overflow). Its detailed route, sign-off and the figures it
  gives for slack, clocks, electrical limits, IR drop with the new grid, and DRC across the
  5 um gap are recorded in `runs/` only as far as they were reached.
- No ECO stage on the routed database exists yet (`make eco` is not written).
- The window region's cells still end about 400 um short of the east edge (runs F7 and
  F8): placement fills the region to the flow's target density where its nets pull, so
  its tracks stay near 100% used. A lower density for the window's cells is not yet tried.
- Timing causes found in run S1's routed database and not yet fixed: the input stage's
  backpointer write mask drives 520 macro pins in both backpointer channels (-2.55 ns);
  each gated line-buffer clock spans the whole window (about 69 buffers and 8 levels for
  128 registers), since a slot's bits sit with the lanes that read them.
- Two more of S1's timing causes are fixed in the RTL but not yet through the flow: the
  register port's held address and read data crossed 1.4 mm to the register file and back
  in one core period (shift-mode setup -0.19 ns), and the core reset released through one
  synchronizer and a single-cycle tree to 14,942 pins (recovery -0.37 ns, removal
  -0.27 ns). See RTL freeze below.
- The placed cell count (108,495 against about 30,000).
- Two mutants of the current draw survive. The input stage's hold branch stuck at 0 is
  not reached, because no sequence of the specification brings map beats while the line
  buffer is not ready (every map that does not follow a complete map starts a dwell). The
  release stage of candidate queue entries 8 to 15 with `test_mode` stuck at 1 releases
  those entries at the pin instead of the third rise, but nothing can write them before
  the threshold region leaves reset, so no port shows the difference.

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
simulation, the own scripts' fault runs, the flow through global placement with its
checks of constraints, macros, supplies, floorplan and scan, and `signoff run --early` on
the placed database. It prints `N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to GDS (`make final`, 14
threads), builds the hand-off views (`make views`), then runs `signoff run
signoff/tbd.toml` with every group, its drop check at the slow corner, and the project's
own steps (`make signoff-checks`): the drop check again at the typical corner, scan shift
on the final netlist, clock trees with macro pins, current density at the typical corner,
the drop split by layer (`scripts/ir_split.py`), supply taps and grid layers, floorplan
targets and the four-state simulation. It prints each step's verdict and
`N passed, N failed`. The last complete run (S1, on the flow of df1b56c and 8 threads) took
6 h 35 min.

Other targets: `make place` (placed database from a clean checkout, `NUM_CORES=4` by
default), `make place-repair` (its timing repair), `make cts`, `make route`, `make final`,
`make views` (GDS, LEF, Liberty at slow, typical and fast corners each in a session of its
own, netlist, SPEF, plain SDC, and SDC against the clock ports at each corner in
`build/views/`), `make report-placed`,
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
the drop split by layer (`scripts/ir_split.py`), the grid, tap and floorplan checks
(`scripts/check_grid.py`, `scripts/check_floorplan.tcl`), and the hand-off view check
(`scripts/check_views.py`). All but the drop split ran on run F4's routed database, and
the drop split on run S1's; their results are in `runs/signoff.rst` and `doc/spec.rst`.
