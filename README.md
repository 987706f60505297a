# ALNWICK-TBD: track-before-detect Viterbi integrator

`tbd` is the track-before-detect integrator of the airport bird-detection radar
processor. It takes one 512 x 16 magnitude map per subdwell and beam, eight cells a
cycle, links successive maps as a trellis in eight add-compare-select lanes, thresholds
the accumulated metrics per Doppler bin and traces each detection six subdwells back
before reporting it to the tracker. It also carries the beamformer's 144-bit sample bus
across the die in two `clk_smp` cycles. The block is one flat level in IHP SG13G2 at
120 MHz, with sixteen 512x64 SRAM macros (two ping-pong metric banks and eight
backpointer subdwells).

![Layout of run S6's final database: macro field on the west, logic field on the east, the grid's TopMetal straps over both](runs/s6-final.png)

The block is **not signed off**, and release 1.0 has not been made. The latest sign-off is
run S8: `make signoff` in a clean clone of a7dcacd (RTL e8d5e1f). Its flow and ECO stage
ran to the final database and GDS in 2 h 12 min; its sign-off was run on that database by
`signoff run signoff/tbd.toml -D variant=eco --record` beside the views, and `make signoff`
itself was stopped before its project steps when the session's time ran out. Setup meets
in both modes for the first time, and routing, DRC, LVS, antennas, clock trees and the
grid pass. Two things are left: hold at the `smp_out` ports (-0.058 ns at the fast corner),
where the east sample registers are clocked 0.20 ns before the west register that
sign-off takes as the ports' reference, and two fanout buffers that the ECO stage added
over their capacitance limit. The table gives S8's figures where its sign-off measured
them, and S6's (the last run with every project step) elsewhere; the run records (`runs/`)
name each run's commits. Every miss stands in `signoff/pending` with its figure and the
attempts made on it.

## Targets and results

Bench figures are from `signoff run signoff/tbd.toml --only lock,design,bench,coverage,mutants`
at commit e8d5e1f (the current RTL), and again from run S6's sign-off. Routed and sign-off
figures are from run S8 (RTL e8d5e1f, flow at a7dcacd, after the ECO) where the row names
S8, and from run S6 (flow at 8f9bccb with the ECO stage of fc5166d) where it names S6; see
`runs/`.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Cells a map, times lanes | at most 8,192 | 1,024 x 8 = 8,192 | bench `workload` | met |
| Traceback, decision to report | at most 15 cycles | 13 | bench `isolated` | met |
| Sample bus, west to east | exactly 2 `clk_smp` cycles | 2 | bench `sample` | met |
| Traceback start rate at peak | one every 2 cycles | 0.5 a cycle | bench `workload` | met |
| Setup, routed, slow corner | 0 | +0.012 ns func, +5.96 ns shift (S6: -0.146 ns) | run S8 sign-off | met |
| Hold, routed, all corners | 0 | -0.058 ns at `smp_out` (output hold, fast, 143 endpoints); registers and shift met (shift +0.063 ns); S6 met (+0.023 ns) | run S8 sign-off | open |
| Clock trees | fanout 8, slew 150 ps, SRAM clock no later than its read register, port skew 1.2 ns | every clock net within fanout 8, every SRAM clock in time at slow and fast (S6); worst slew 110.47 ps; worst port skew 0.40 ns | run S8 sign-off, S6's own clock report | met |
| Global route | no overflow | 0 | runs S6 and S8 | met |
| Routing, antennas | no violation | 0 router violations, 0 antenna | run S8 sign-off | met |
| DRC | no violation | 0 | run S8 sign-off | met |
| LVS | match | match | run S8 sign-off | met |
| Electrical | Liberty's and the SDC's limits | 0 slew, 0 fanout; 2 capacitance pins (ECO fanout buffers, 328.1 and 312.7 fF against 300 fF, slow) | run S8 sign-off | open |
| Scan | ten chains, shift simulation | ten chains, 1,899-bit pattern through every chain | run S6, own scan check | met |
| Peak power | measured on the workload | 223.5 mW slow (S8); 224.0 mW slow and 273 mW typical (S6) | runs S8 and S6 sign-off | measured |
| Static IR drop, each rail | 1.6% at the peak power | 0.99% VDD, 0.86% VSS slow; 0.95% and 0.84% typical | run S6, signoff's ir at both corners | met |
| Current density | 70% of the LEF's DC limit at 1.25 x | 53.8% (Metal5 macro straps) | run S6, own check | met |
| Outline | 1.5:1, long axis east-west, 8.09 to 8.11 mm2 | die 3,478.08 x 2,328.72 um (8.10 mm2), fixed in the flow | run S6 sign-off | met |
| Cell count | the statement's estimate of about 30,000 placed; planned 80,863 at synthesis (see below) | 81,404 at synthesis, 107,807 placed | run S8 | planned size held |
| `make signoff` time | under 5 hours | 4 h 1 min on 14 threads (S6: clean clone of 8f9bccb, with fc5166d's ECO stage taken in during detailed routing) | run S6 | met in S6; not yet timed on one commit alone |

The statement's estimate of about 30,000 placed cells does not hold for this function: the
window select, the line buffer, the queues and the register file alone take over 60,000
cells at any lane count. The planned size is therefore the synthesized count at the RTL
freeze, derived in the specification (Sizes and margins). The placed count adds the clock
trees, repair buffers and antenna diodes; `runs/signoff.rst` gives it by kind.

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes
  (`doc/integration.rst`) and the review table (`doc/design_review.rst`, both reviews).
- The whole RTL at full size (`rtl/`), the Python reference model (`model/`), the
  generated cases (`tests/cases/`, from `tests/gen_cases.py`) and the eleven-run bench
  (`tb/tbd_tb.sv`). Every run passes at commit e8d5e1f (the row-slot copies), with coverage and the mutant bars
  passing (`signoff run --only lock,design,bench,coverage,mutants`).
- Constraints for `func` and `shift` (`constraints/`), the flow to GDS with the project's
  floorplan, macro field and regions, pins, grid, taps, scan stitching, clock trunks with
  a tree below each tap, SRAM clock and read-register placement, fanout trees split per
  channel, and repair on global-route parasitics (`flow/`), with its CI checks through
  placement.
- The power grid: static drop and current density at 1.25 times within their limits
  (runs S3, S5 and S6; figures in the table above).
- Routing, DRC, LVS, antennas, clock trees, setup in both modes, equivalence, gate-level
  simulation and power pass in sign-off (run S8); register hold passes, and output hold
  at `smp_out` is open.
- The drop split by layer (`scripts/ir_split.py`) rebuilds the solver's network exactly
  and agrees with its drop within 0.1% on S6's results.
- Hand-off views built by `make views` (GDS, LEF, Liberty at three corners, netlist,
  SPEF, plain SDC for both modes, SDC against the clock ports at each corner), checked
  against the RTL's ports, and built from S6's final database; the integration notes'
  insertion delays, tap currents and sample-bus figures are S6's.
- The project's own scripts for what `signoff` does not measure (`scripts/`), each seen
  to fail on its bad input (`tests/run_script_faults.sh`, `make test-ir-split`).

Open (each miss stands in `signoff/pending` with its figure):

- Output hold at `smp_out` (run S8): -0.058 ns at the fast corner over 143 of the 243
  output endpoints, -0.029 ns at typical. Sign-off times the port budgets from the register
  nearest the clock's mean arrival on the routed tree, a west sample register, while the
  east sample registers that drive `smp_out` arrive 0.20 ns earlier. The ECO stage times
  the flow's SDC, whose budgets were resolved after the clock tree, and saw hold met; it
  should read the project's SDC again on its extracted parasitics, as sign-off does.
- Setup in `func`: met in S8 (+0.012 ns on the ECO's extraction). Attempts that led there:
  repair on global-route parasitics (S2 -2.51 ns), the ECO on extracted parasitics (S3
  -2.49 ns), wire estimates fitted to sign-off's extraction (S5 -1.18 ns), repair margins
  with ABC's buffers removed and a smaller ECO (S6 -0.146 ns), and the load-enable gates
  moved with their read registers (S8).
- Electrical limits: two fanout buffers added by the ECO stage at 328.1 and 312.7 fF
  against 300 fF (run S8). The ECO buffered nets whose only miss was a fanout that counts
  antenna diodes, which sign-off does not count; it should leave such nets alone.
- The eastern 400 um of the logic field and its north-east corner hold almost no cells
  (`runs/s6-congestion.png`): placement at a density of 0.55 packs the logic westwards.
  The router converges on it in 18 minutes and no failing path runs there; spreading the
  logic was not tried.
- `make signoff` took 4 h 1 min in S6, but with the ECO stage file of a later commit taken
  in during the run. S8, a single commit, reached its final database in 2 h 12 min, and its
  views and project steps were not run to the end.
- Release 1.0 is not made.
- The input stage's backpointer write mask drives 520 macro pins in both backpointer
  channels, and each gated line-buffer clock spans the whole window. Neither is among
  S6's failing paths.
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

`make signoff` rebuilds everything from a clean checkout to the routed database (`make
route`, 14 threads), runs the ECO stage on it (`make eco`, which writes and finishes the
variant `eco`), builds the hand-off views of that variant (`make views`), then runs `signoff run
signoff/tbd.toml` with every group, its drop check at the slow corner, and the project's
own steps (`make signoff-checks`): the drop check again at the typical corner, scan shift
on the final netlist, clock trees with macro pins, current density at the typical corner,
the drop split by layer (`scripts/ir_split.py`), supply taps and grid layers, floorplan
targets, the four-state simulation and the figures of the known risks (`make
risk-figures`). It prints each step's verdict and `N passed, N failed`. The last complete
run (S6, with the ECO stage, 14 threads) took 4 h 1 min. `make layer-rc` fits the
wire estimates (`flow/layer_rc.tcl`) again from a routed database. `make ir-em` runs the grid results alone on a final
database: signoff's drop at both corners, the split and current density.

Other targets: `make place` (placed database from a clean checkout, `NUM_CORES=4` by
default), `make place-repair` (its timing repair), `make cts`, `make route`, `make eco`, `make final`,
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
(`scripts/check_views.py`), and the figures of the known risks (`scripts/risk_figures.py`).
The wire estimates are fitted by `scripts/fit_layer_rc.tcl` and `scripts/fit_layer_rc.py`.
The checks ran on runs S2, S3, S5 and S6's routed databases; their results are in
`runs/signoff.rst` and `doc/spec.rst`.
