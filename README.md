# ALNWICK-TBD: track-before-detect Viterbi integrator

`tbd` is the track-before-detect integrator of the airport bird-detection radar
processor. It takes one 512 x 16 magnitude map per subdwell and beam, eight cells a
cycle, links successive maps as a trellis in eight add-compare-select lanes, thresholds
the accumulated metrics per Doppler bin and traces each detection six subdwells back
before reporting it to the tracker. It also carries the beamformer's 144-bit sample bus
across the die in two `clk_smp` cycles. The block is one flat level in IHP SG13G2 at
120 MHz, with sixteen 512x64 SRAM macros (two ping-pong metric banks and eight
backpointer subdwells).

![Layout of run S2's final database: macro field on the west, logic field on the east, the grid's TopMetal straps over both](runs/s2-final.png)

The block is **not signed off**. The last complete `make signoff` from a clean checkout
(run S2, commit b2b7309, RTL 0f80545) took 3 h 15 min on 14 threads and ended
`SIGNOFF FAIL` with 24 checks passing, among them LVS, antennas, routing, the grid and
its static drop (0.88% at the slow corner). Open are setup timing (-2.51 ns), the shift
mode's scan-port hold, electrical limits on long nets, the clock fanout of one small tap,
and DRC along the two tile seams of the macro field; `record` fails because
`runs/signoff.csv` still holds run F4's figures. The causes and the flow changes made for
them since are in `runs/signoff.rst`. Every miss stands in `signoff/pending` with its
figure.

## Targets and results

Bench figures are from `signoff run signoff/tbd.toml` at commit 72a5f1c (the current RTL,
with the release stages and the register port's access registers). Routed and sign-off
figures are from run S2 (`make signoff` from a clean checkout at b2b7309, RTL 0f80545);
see `runs/`.

| Target | Limit | Measured | Source | Status |
|---|---|---|---|---|
| Cells a map, times lanes | at most 8,192 | 1,024 x 8 = 8,192 | bench `workload` | met |
| Traceback, decision to report | at most 15 cycles | 13 | bench `isolated` | met |
| Sample bus, west to east | exactly 2 `clk_smp` cycles | 2 | bench `sample` | met |
| Traceback start rate at peak | one every 2 cycles | 0.5 a cycle | bench `workload` | met |
| Setup, routed, slow corner | 0 | -2.51 ns func (1,460 endpoints); -0.49 ns shift | run S2 sign-off | open |
| Hold, routed, all corners | 0 | func met (+0.02 ns fast); shift -0.95 ns at `scan_in[1]`, output hold -0.62 ns at `scan_out[8]` | run S2 sign-off | open |
| Clock trees | fanout 8, slew 150 ps, SRAM clock no later than its read register | slew 108 ps; every SRAM clock in time; one root drives 32 (east sample tap) | run S2 sign-off and own clock report | open; the root is split after the tree since |
| Global route | no overflow | 0 | run S2 | met |
| Routing, antennas | no violation | 0 router violations, 0 antenna | run S2 sign-off | met |
| DRC | no violation | 1,040 NW.b1 markers along the two tile seams | run S2 sign-off | open; one cut row now parts the seams |
| LVS | match | match | run S2 sign-off | met |
| Electrical | Liberty's and the SDC's limits | 339 slew, 370 capacitance, 1 fanout | run S2 sign-off | open |
| Scan | ten chains, shift simulation | ten chains, 1,891-bit pattern through every chain | run S2, own scan check | met |
| Peak power | measured on the workload | 231 mW slow (55.0 mW of it in the clock trees) | run S2 sign-off | measured |
| Static IR drop, each rail | 1.6% at the peak power | 0.88% VDD, 0.89% VSS slow; 0.87% typical | run S2, signoff's ir at both corners | met |
| Current density | 70% of the LEF's DC limit at 1.25 x | 55.5% (Metal5 macro straps) | run S2, own check | met |
| Outline | 1.5:1, long axis east-west, 8.09 to 8.11 mm2 | die 3,478.08 x 2,328.72 um (8.10 mm2), fixed in the flow | run S2 | met |
| Cell count | the statement's estimate of about 30,000 placed; planned 80,863 at synthesis (see below) | 80,892 at synthesis, 108,917 placed | run S2 | planned size held |
| `make signoff` time | under 5 hours | 3 h 15 min on 14 threads | run S2 | met |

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
  (`tb/tbd_tb.sv`). Every run passes at commit 72a5f1c, with coverage and the mutant bars
  passing (`signoff run --only lock,design,bench,coverage,mutants`).
- Constraints for `func` and `shift` (`constraints/`), the flow to GDS with the project's
  floorplan, macro field and regions, pins, grid, taps, scan stitching, clock trunks with
  a tree below each tap, SRAM clock and read-register placement, fanout trees split per
  channel, and repair on global-route parasitics (`flow/`), with its CI checks through
  placement.
- The power grid: static drop 0.88% and 0.89% at the slow corner and current density
  55.5% at 1.25 times, both within their limits (run S2).
- LVS, antennas and routing pass in sign-off (run S2).
- Hand-off views built by `make views` (GDS, LEF, Liberty at three corners, netlist,
  SPEF, plain SDC for both modes, SDC against the clock ports at each corner), checked
  against the RTL's ports.
- The project's own scripts for what `signoff` does not measure (`scripts/`), each seen
  to fail on its bad input (`tests/run_script_faults.sh`, `make test-ir-split`).

Open (each miss stands in `signoff/pending` with its figure):

- Setup in `func` at the slow corner (-2.51 ns, run S2). Long nets came out a third
  heavier in extraction than in the global-route estimate, most on Metal5, whose
  platform capacitance is half the extracted one. Capacitances fitted to S2's extraction
  (`flow/layer_rc.tcl`) are an option of the flow: run F10 with them stalled in
  global-route repair at -4.89 ns on paths that S2 met, so they are not the default.
  `make eco` repairs on the extracted routed database instead.
- The ECO stage (`make eco`, `flow/eco.tcl`) is part of `make signoff` but has not yet
  run inside a full `make signoff`. On S2's database (runs E1 to E3 in `runs/signoff.rst`)
  its first run stopped at the router after antenna repair (congested guides), and its
  second cut the failing endpoints from 802 to 448 and the slew, capacitance and fanout
  misses by a third or more, but left a worse WNS (-3.11 ns against -1.75 ns on the flow's
  extraction), because its new buffers were sized without a wire estimate. Both causes are
  mended in the script, and the third run (E3) took the flow's own figures from -1.75 to
  -1.44 ns, TNS from -409 to -55 ns and the slew misses from 162 to 23. Sign-off on E3
  gives -2.17 ns (S2 -2.51 ns), 105 slew and 229 capacitance pins over.
- Shift-mode hold at the scan ports (-0.95 ns in, -0.62 ns out) and `clk_smp` port skew
  (1.54 ns), run S2. The functional SDC holds the scan ports false for hold, so no repair
  saw them, and chain 8 ended on the `clk_smp` reset synchronizer's second stage, clocked
  1.5 ns before the mean. The flow now gives repair the shift mode's minimum delays at
  the scan ports (`flow/scan_port_hold.tcl`) and ends no chain on a synchronizer.
- DRC: NW.b1 along the two tile seams of the macro field (run S2). One cut row now parts
  the back-to-back macros (5.22 um), not yet checked by a routed run.
- Electrical limits on long nets (339 slew, 370 capacitance) and SRAM `A_DIN` slew at the
  typical and fast corners.
- `record`: `runs/signoff.csv` is to be renewed by the next full run with `--record`.
- The drop split by layer (`scripts/ir_split.py`) fails its own consistency test on S2
  (16.6% off the solver at the central channel, 10% allowed), so its split is not trusted
  there; signoff's drop itself passes.
- The changes since S2 are not yet through a full run: the RTL's release stages and
  register port, the fitted wire estimates, the ECO stage, the clock fanout split after
  the tree, the cut row at the tile seams, the scan ports' hold in repair and the scan
  chains' ends away from the synchronizers.
- The input stage's backpointer write mask drives 520 macro pins in both backpointer
  channels, and each gated line-buffer clock spans the whole window. Neither is among
  S2's failing paths.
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
targets and the four-state simulation. It prints each step's verdict and
`N passed, N failed`. The last complete run (S2, on the flow of b2b7309, before the ECO
stage, 14 threads) took 3 h 15 min. `make ir-em` runs the grid results alone on a final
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
(`scripts/check_views.py`). Each ran on run S2's routed database; their results are in
`runs/signoff.rst` and `doc/spec.rst`.
