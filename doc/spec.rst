TBD integrator: specification
=============================

``tbd`` is the track-before-detect Viterbi integrator of the bird-detection radar
processor. It links the magnitude maps of successive subdwells of one beam as a trellis,
thresholds the accumulated metrics per Doppler bin and traces each detection back six
subdwells. It also carries the beamformer's 144-bit sample bus across the die. It is one
flat level in IHP SG13G2, clocked at 120 MHz, with sixteen 512x64 single-port SRAM macros.
Ports, registers, reports and resets are specified in the interface note. This note gives
the function, the pipeline, the floorplan and clocking, and the sizes and margins behind
them.

Function
--------

For cell ``(r, d)`` of map ``n`` (range ``r`` 0 to 511, Doppler ``d`` 0 to 15) with magnitude
``mag``:

* The predecessors are the nine cells ``(r - s(d) + dr, (d + dd) mod 16)`` of map ``n-1``,
  with ``dr`` and ``dd`` in {-1, 0, 1}. Candidate ``k = 3(dr+1) + (dd+1)`` runs from 0 to 8.
* ``s(d)`` is the signed 4-bit shift-table entry (-8 to +7) of the cell's own Doppler bin,
  from the table copy of the map's dwell.
* Doppler wraps because the bins come from an FFT. Range does not wrap: a predecessor
  outside 0 to 511 is not a candidate. In the first map of a dwell no cell has candidates.
* ``best`` is the largest candidate metric. A tie goes to the lowest ``k``.
* The new metric is ``mag + best - (best >> 3)`` and the backpointer is the winning ``k``.
* With no candidate, ``best`` is 0 and the backpointer is 15 (the track starts here).
* The cell is a detection when the new metric is greater than ``THRESH[d]`` of the map.

Metrics are 16-bit unsigned and never saturate. With 12-bit magnitudes the fixed point of
``m = 4095 + 7m/8`` is 32,760, and rounding down in ``best >> 3`` adds at most 7, so a
metric stays below 32,768.

Traceback of a detection at ``(n, r, d)`` with backpointer ``bp1``: while ``bpk`` is not 15,
the track's cell in map ``n-k`` is ``r_k = r_{k-1} - s(d_{k-1}) + bpk/3 - 1`` and
``d_k = (d_{k-1} + bpk%3 - 1) mod 16``, with ``(r_0, d_0) = (r, d)`` and ``s`` from the
dwell of map ``n``. ``bp(k+1)`` is read from the backpointer of cell ``(r_k, d_k)`` of map
``n-k``. Six backpointers are reported, so the track reaches back to map ``n-6``. A track
never crosses a dwell start, because every cell of a dwell's first map has backpointer 15.

Throughput
----------

Eight lanes (``LANES`` = 8) each take one cell a cycle. Lane ``i`` handles Doppler ``8h+i``
of the beat of half ``h``. A map of 8,192 cells therefore takes exactly 1,024 cycles, and
maps follow each other with no gap. The input is never stalled by detection traffic.
``LANES`` is fixed at 8 from the first synthesis (see the run records). The window select
does not shrink with fewer lanes, and four lanes would double the map time.

Pipeline
--------

The lane pipeline carries a valid bit with every beat and never stalls. A beat moves from
the input register into the pipeline only when the line buffer holds all the rows that
its window needs. Stage by stage, for a beat loaded into the input register at edge ``e``:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before it
   * - e
     - input
     - map handshake, framing, beat counter
   * - e+1
     - candidates
     - window select: 9 candidate metrics and valid bits per lane
   * - e+2
     - compare 1
     - two compare-select levels (9 to 5 to 3)
   * - e+3
     - compare 2
     - two compare-select levels (3 to 2 to 1)
   * - e+4
     - new metric
     - scale and add, backpointer
   * - e+5
     - decision
     - threshold compare; metric and backpointer SRAM writes
   * - e+6
     - candidate queue
     - queue entry written

The threshold decision of a beat's cells is therefore registered 5 edges after the beat
is loaded, when the beat does not wait for the line buffer. The traceback latency is
counted from that edge to the edge after which ``rpt_valid`` is first 1.

Memories
--------

All sixteen macros are ``RM_IHPSG13_1P_512x64_c2_bm_bist``. Each sits behind a wrapper that
holds the macro and its 64-bit read-data register, which loads the cycle after a read.
Read data is thus available two cycles after the address is driven. BIST inputs are tied
off and ``A_DLY`` is tied to 1 as the datasheet says.

Metric store
~~~~~~~~~~~~

Two banks of four macros hold two maps. Map number ``n`` is written to bank ``n mod 2``
and read, as the previous map, by map ``n+1``. The address is the range bin, and macro
``k`` of a bank holds Doppler ``4k`` to ``4k+3`` as four 16-bit fields (Doppler ``4k+j`` in
bits ``16j+15:16j``). A half-row of eight metrics is written to macros ``2h`` and ``2h+1``
in one cycle.

The line-buffer loader reads whole rows (four macros) of the previous bank. At the end of
a map the loader reads the head of the map just written from the bank that the map's tail
is still writing. Each cycle the write goes first, and the loader then reads only the half
row whose macros are free. Since the writer alternates halves, the loader still gets at
least one half-row a cycle, which is the lanes' rate, and the line buffer's slack absorbs
the rest.

Line buffer
~~~~~~~~~~~

Row ``r`` of a map needs rows ``r-8`` to ``r+9`` of the previous map. The line buffer holds
20 rows of 256 bits (16 metrics) in a circular order: 18 live window rows and two of
slack. Rows are loaded in order. Each half-row slot has its own clock gate, and every slot
takes its data from the same 256-bit bus of read-data registers, so a load is only a gate
enable.

The loader runs as a FIFO of rows:

* It loads the next row whenever a slot is free, at most one row a cycle.
* When both beats of row ``r`` have left the input register, row ``r-8`` of the previous map
  is released. After the last beat of a map, rows 504 to 511 of its previous map are
  released too.
* A beat of row ``r`` may leave the input register only when rows up to ``min(r+9, 511)``
  have landed in the buffer. A beat of a dwell's first map has no such wait.
* Slot positions run on across maps: the slot of a row is one past the slot of the row
  loaded before it.
* At every dwell start, whether from ``map_restart``, a core reset or a framing fault, the
  buffer is taken as holding rows 0 to 19 of a previous map that no cell reads, and the
  loader continues from row 20. The dwell's first map reads none of them, and the map
  after it finds the rows that it needs in the usual order.

The slack is exact. At a map start the last rows of the first window land in the cycle
before the beat that needs them, because the release latency, the half-row reads at the
boundary and the wrapper's read register use up the two spare rows. A loader that took one
cycle more would stall the input once per map. The input stage can hold a beat in its skid
entry while rows are missing, but with this schedule that never happens.

Backpointer store
~~~~~~~~~~~~~~~~~

Eight macros, one for each value of the map number modulo 8. Bits ``4d+3:4d`` of word
``r`` hold the backpointer of cell ``(r, d)``. A half-row is written with the bit mask. The
macro of the current map is written by the lanes, and the others are read by the
traceback. Beside each macro's read-data register sits a nibble select whose Doppler
index is registered while the macro reads, so only four bits a macro leave the macro
field.

A traceback step reads macro ``t`` with the backpointer from macro ``t+1`` (modulo 8). The
address of that read therefore depends on the nibble only through ``bp/3``, which is 0, 1
or 2. The traceback sends each macro three candidate addresses (``base``, ``base+1``,
``base+2``) and a read request, and the store picks the address and decides the read
(``bp`` not 15) beside the macros from the nibble of macro ``t+1``. The step's loop from
one macro's read-data register to the next macro's address thus stays inside the macro
field. The first step's backpointer comes with the start, so its read is direct and its
three candidates are equal.

Detection path
--------------

Threshold unit and candidate queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decision register holds, for one beat: map number, dwell tag, range, half, the hit
mask of its eight lanes, and their metrics and backpointers. A beat with any hit becomes
one entry of a 16-entry candidate queue in decision order. The queue's head hands out
its hits in lane order, one start at most every second cycle. An entry whose map is two
or more behind the map of the latest backpointer write is dropped whole and counted.

Traceback
~~~~~~~~~

The traceback is a pipeline of single-cycle stages, with up to six tracebacks in flight:

* Start: the candidate's range, Doppler, ``bp1``, map number, dwell tag and metric are
  registered, with ``s(d)`` looked up.
* Step ``k`` (``k`` = 1 to 5), on an even stage: from ``bpk`` the next range and Doppler are
  computed, and the macro of map ``n-k`` is read at the candidate address that ``bpk``
  picks (see Backpointer store). The Doppler index follows a cycle later, from a
  register in the traceback, and is registered at that macro while it reads.
* Odd stage: the macro reads, and its read-data register loads.
* The next even stage takes ``bp(k+1)`` from that macro's nibble select.
* When ``bp6`` is known, or a backpointer is 15, the report is written to its reserved
  report-queue entry.

Starts are in decision order and at least two cycles apart, so two tracebacks never
drive one macro in the same cycle: a later start from the same map is at least one step
behind, and a start from a later map reads older macros later. A step takes two cycles, so
six steps take 11 cycles, and a report follows its decision by 12 to 14 cycles against the
limit of 15.

Macro ``k`` is read by the tracebacks of maps ``k+1`` to ``k+5`` and written again by map
``k+8``. A candidate of map ``m`` starts no later than the edge of the first backpointer
write of map ``m+2``, and a traceback of map ``m`` that is still running at the edge after
the start of map ``m+3`` is stopped there and counted as a stale drop. The first backpointer
write of map ``m+3`` comes four edges later, so no macro is read after a later map has
begun to write it, and none is read and written in the same cycle. With whole maps the stop
never acts, since a traceback ends 11 cycles after its start and map ``m+3`` starts about a
map later. Maps cut short by framing faults can bring the start of map ``m+3`` within a
traceback, and the stop covers that case. The candidate queue holds the same limit: its head
goes stale at whichever of the two edges comes first.

Tables, dwells and maps
~~~~~~~~~~~~~~~~~~~~~~~

Each map carries its map number (modulo 256) and its dwell tag (modulo 3) down the
pipeline and into the candidate queue. Three copies of the shift table are kept, indexed
by dwell tag. At a dwell start the tag advances, and at the next edge its copy is loaded
from the shadow table if it is pending, else from the copy of the previous dwell. A copy is
therefore reloaded only at the edge after the third later dwell start, which for any map
``m`` of its dwell is the start of map ``m+3`` or later. That is the edge at which the
traceback stops the detections of map ``m`` (see Traceback), so a traceback never keeps a
result computed from a reloaded copy.

Three threshold banks are kept in rotation, each loaded at the edge after a map start that
takes the table, with a bank select that travels with each beat. A beat picks its bank
three edges after it is loaded. The third later map start that takes a table comes at
least three edges after the beat, so its bank is reloaded only after the beat has used it,
even when framing faults cut maps to one beat.

Register file and port
~~~~~~~~~~~~~~~~~~~~~~

The register file runs on ``clk_core``. The register port crosses from ``clk_reg`` with a
four-phase handshake of level signals through two-flop synchronizers. The address, data
and write flag are held in ``clk_reg`` registers. One edge after the synchronized request
rises, the core side copies them into access registers beside the port, and it makes the
access from those in the next cycle. The read data is taken into a ``clk_core`` register at the
end of the access, and the acknowledge rises at the same edge. The interface note
(Register port) gives the cycles.

The crossing from ``clk_reg`` thus ends beside the port, and the register file, about
1.4 mm away, is written and read over plain ``clk_core`` register-to-register paths. In
run S1 the ``clk_reg`` holding registers drove the register file directly and the read
data came back in the same core cycle, which missed by 0.19 ns.

The holding, access and read-data registers have no reset. The handshake's control flops
are reset (request, acknowledge, and on the core side the request edge and the access
flag), so a reset of either side cannot change the held values while the other side uses
them.

The ``clk_reg`` side also has a served flag, which records that the master has seen
``reg_ack`` for the request it still holds. It is set at the edge after ``reg_ack`` rises
and cleared at an edge where both ``reg_ack`` and ``reg_req`` are 0, and a new access starts
only while it is clear. The flag has no reset and samples ``reg_req`` at the pin, so it
keeps its value through a register-port reset and still sees the master lower the request
during one. A request held through that reset is thus performed after the release only if
it had not been acknowledged before it.

Sample pipeline
~~~~~~~~~~~~~~~

Two 144-bit registers on ``clk_smp``, one at the west edge behind ``smp_in`` and one at
the east edge in front of ``smp_out``. The bus crosses the die in one cycle through the
central channel of the macro field.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Contents
   * - ``clk_core``
     - 8.333 ns
     - 0.25 ns
     - integrator, register file, core side of the register port
   * - ``clk_smp``
     - 10 ns
     - 0.30 ns
     - sample pipeline
   * - ``clk_reg``
     - 40 ns
     - 1.20 ns
     - register port

Hold uncertainty is 50 ps, and cell and net delays are derated 5% early and late. The
mode ``func`` times the block as above. In ``shift``, ``test_mode`` and ``test_scan_en`` are
1 and every clock runs at 40 ns. Clock gates (``sg13g2_slgcp_1``) take ``test_scan_en`` on
their test enable, and ``test_mode`` bypasses the reset synchronizers and the core's
release stages (see Resets). Ten scan chains never cross a domain: eight on ``clk_core``,
one on ``clk_smp`` and one on ``clk_reg``.

Port budgets count from the mean clock arrival at the port registers: map input 3.3 ns,
reports 4.2 ns, sample bus 4.5 ns each way, register port 18 ns.

In ``func``, ``test_scan_en``, ``scan_in`` and ``scan_out`` are bounded at one shift period
(40 ns), with no hold check. They move only under the tester, which then runs every clock
at 40 ns: the enable settles between the last shift edge and the capture edge. A core
period would hold the enable's tree, which reaches every flop, to a limit that no use of
the block sets.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop
synchronizer (``tbd_reset_sync``) on the domain's clock. The sample and register-port
domains are small, and their synchronizer drives every flop of the domain.

The core domain holds about 15,000 flops. In run S1 one synchronizer flop released them
all through a tree to 14,942 reset pins, which missed recovery by 0.37 ns and removal by
0.27 ns. The core's release is therefore pipelined to the same depth in every region:

* The synchronizer's output feeds one release stage (``tbd_reset_stage``) for each region.
* Every stage flop is cleared by ``rst_core_n`` itself and takes the synchronizer's output
  as data. Assertion stays asynchronous everywhere, and every region leaves reset on the
  same ``clk_core`` edge (see the interface note, Resets).
* A region's flops take their reset from their own stage and from no other.
* ``test_mode`` bypasses each stage to the pin, as it bypasses the synchronizer, so scan
  controls the reset from ``rst_core_n``.
* The stages are equal registers, and a keep attribute stops synthesis from merging them.

A region is a unit instance in ``tbd``. A unit of more than about 2,500 flops is split
into sub-regions, so that no stage drives more than about 2,500 reset pins. The reset
pins below are counted in a flat Yosys synthesis of the RTL.

.. list-table::
   :header-rows: 1

   * - Region
     - Stage
     - Reset pins
   * - register port, core side
     - ``u_stage_reg_port``
     - 5
   * - register file
     - ``u_stage_reg_file``
     - 1,463
   * - input stage
     - ``u_stage_input``
     - 235
   * - metric store
     - ``u_stage_metric_store``
     - 521
   * - line buffer loader and candidate registers
     - ``u_stage_line_buffer``
     - 1,365
   * - line buffer row slots ``5k`` to ``5k+4`` (``k`` = 0 to 3)
     - ``gen_slot_stage[k]``
     - 1,285 each
   * - lane ``i`` (0 to 7)
     - ``gen_lane_stage[i]``
     - 133 each
   * - threshold compare, decision register and queue head
     - ``u_stage_threshold``
     - 545
   * - candidate queue entries ``8h`` to ``8h+7`` (``h`` = 0, 1)
     - ``gen_queue_stage[h]``
     - 1,504 each
   * - traceback
     - ``u_stage_traceback``
     - 715
   * - backpointer store
     - ``u_stage_bp_store``
     - 656
   * - report queue
     - ``u_stage_report_queue``
     - 523

The ``rst_core_n`` pin itself clears only the synchronizer's two flops and the 23 stages.

Floorplan
---------

The macros' signal pins lie on one long edge and Metal1 to Metal4 are blocked over them,
so the macros form a field two macros wide against the west edge, and the logic takes the
east part of the core. The field has four tiles of two rows, and in each tile the rows
face each other across a pin channel that holds the read-data registers and write
drivers. North to south: two tiles of backpointer macros, the central channel, metric
bank 0, metric bank 1. No signal crosses a macro row (Metal1 to Metal3 are blocked over
the macros, their supply pins take Metal4 and the grid's straps Metal5), so wires between
tiles go round the field's east end. The backpointer macros form a ring that changes tile
only there: 0 to 3 go round the north tile and 4 to 7 round the south tile, and macros
``t+1`` and ``t`` of a traceback step face each other across a pin channel, sit side by
side in one row, or (4 to 3 and 0 to 7) meet round the east end. Each pin channel holds
only the read side of its four macros (read-data registers and, for the backpointer
macros, the read logic), and the central channel only the west sample register. The traceback sits at the mouths of the
backpointer channels, and the line buffer and lanes at the mouths of the metric channels.
The central channel carries the sample bus alone from the west register across the field.

Power grid
----------

Metal1 follow-pin rails, Metal5 straps (over the macros too, crossing their Metal4 supply
pins), TopMetal1 vertical and TopMetal2 horizontal straps. The supply pins are ten taps on
TopMetal2: VDD, VSS, VDD, VSS, VDD on the north edge and VSS, VDD, VSS, VDD, VSS on the
south edge, at 1/10, 3/10, 5/10, 7/10 and 9/10 of the width.

The grid is derived from the power of the peak workload, with 25% margin. Its targets hold
at the slow corner (1.08 V, 125 C): a static drop of at most 1.6% on each rail at the
measured power (2% at 1.25 times), and a current density at 1.25 times of at most 70% of
the technology LEF's DC limit on every wire and via. No decap cells are used. The figures
below are from run S6 (its final database after the ECO stage, and its sign-off) unless a
line names another run. Run S9, the release, has the same grid and gives: 223.7 mW at the
slow corner and 227.6 mA a rail at the typical corner (273 mW); a static drop of 0.89%
(``VDD``) and 0.90% (``VSS``) at the slow corner and 0.86% and 0.88% at the typical corner;
a current density at 1.25 times of at most 53.6% of the limit (Metal5, typical corner;
TopMetal1 24.3%, TopVia2 7.3%, Via1 to Via4 14.8%); the drop split by layer within 0.0% of
the solver's drop; and 37.1 to 58.2 mA a tap at the typical corner.

Peak workload and its power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's ``workload`` test: eight maps of one dwell at full rate with no gap between
them, every cell a clutter magnitude, thresholds at the 4% quantile of the metrics and at 0
in two Dopplers, so that every lane finds candidates in every beat and the traceback starts
one chain every two cycles; the tracker takes a report only every other cycle, so the report
queue stays full; the sample bus carries new random data on every ``clk_smp`` edge.
Sign-off's power check takes the activity of that test between its ``workload_from_ns`` and
``workload_to_ns`` figures (59,568 to 76,626 ns).

.. list-table::
   :header-rows: 1

   * - Corner
     - Power
     - Current a rail
     - Run
   * - slow (1.08 V, 125 C)
     - 223.7 mW
     - 207.1 mA
     - S9 sign-off (S6: 224.0 mW)
   * - typical (1.2 V, 25 C)
     - 273 mW
     - 227.9 mA
     - S6, drop check at the typical corner
   * - fast (1.32 V, -40 C)
     - not measured
     - not measured
     -

The typical corner draws more current than the slow one, so the current density is judged
on the typical corner's currents and the drop at both corners.

Taps
~~~~

Ten taps on TopMetal2, each 52 x 10 um at the die edge: ``VDD``, ``VSS``, ``VDD``, ``VSS``,
``VDD`` on the north edge and ``VSS``, ``VDD``, ``VSS``, ``VDD``, ``VSS`` on the south edge,
at 1/10, 3/10, 5/10, 7/10 and 9/10 of the width (x from 321.80, 1,017.40, 1,713.00, 2,408.60
and 3,104.20 um). They are the block's only supply pins, and sign-off's solver holds each at
the supply. Each tap carries 33.9 to 52.9 mA at the slow corner and 37.1 to 58.3 mA at the
typical corner, and the integration notes list them one by one.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Where
     - Worst wire's current at 1.25 times (typical corner)
   * - TopMetal2
     - horizontal
     - 20 um, pairs 30 um apart
     - 130 um
     - whole core
     - 23.9 mA
   * - TopMetal1
     - vertical
     - 20 um, pairs 30 um apart
     - 69.56 um (a fiftieth of the die width)
     - whole core
     - 72.9 mA (the feed from a tap)
   * - Metal5
     - horizontal
     - 3 um
     - 15 um
     - over the macros, crossing their Metal4 supply pins
     - 3.23 mA
   * - Metal4 (macro pins)
     - vertical
     - 2.81 um
     - the macro's own
     - inside the macros
     - 1.85 mA
   * - Metal1
     - horizontal
     - 0.44 um
     - every row
     - follow-pin rails
     - 0.177 mA

Each Metal1 rail joins TopMetal1 by a stack of two cuts a level (Via1 to TopVia1) at each
crossing; the macros' Metal5 straps join TopMetal1 by TopVia1 arrays, and TopMetal1 joins
TopMetal2 by TopVia2 arrays of 100 cuts.

The TopMetal1 pitch comes from run S1's grid, with 10 um top straps: its worst cell in the
central channel dropped 26.2 mV (2.43%), and ``scripts/ir_split.py`` put 9.3 mV of that in a
tap's feed into its strap, 5.9 mV in the rest of the top mesh, 9.6 mV in the two-cut stack
from TopMetal1 to the rail and 0.9 mV in the rail. Wider top straps alone left each 42 ohm
stack feeding a whole TopMetal1 pitch of rail (an estimated 16.9 mV on ``VDD`` and 18.3 mV
on ``VSS``), so the TopMetal1 pairs stand at every fiftieth of the die width, which halves
each stack's current and its span of rail (estimated 11.1 mV).

Static drop
~~~~~~~~~~~

The solver's network is linear, so the drop at 1.25 times the power is 1.25 times the drop
that sign-off measures.

.. list-table::
   :header-rows: 1

   * - Rail
     - Corner
     - Measured worst drop
     - At 1.25 times
     - Limit at 1.25 times
   * - ``VDD``
     - slow
     - 10.68 mV (0.99%)
     - 13.4 mV (1.24%)
     - 21.6 mV (2%)
   * - ``VSS``
     - slow
     - 9.30 mV (0.86%)
     - 11.6 mV (1.08%)
     - 21.6 mV (2%)
   * - ``VDD``, the worse rail
     - typical
     - 11.46 mV (0.95%)
     - 14.3 mV (1.19%)
     - 24.0 mV (2%)

The split by layer at ``VDD``'s worst cell (a filler cell at the logic field's west edge,
x = 1,601.8 um, fed from the north tap at 1/10 of the width), at 1.25 times, is 0.69 mV in
TopMetal2 from the tap, 2.60 mV in TopVia2, 1.49 mV in TopMetal1, 0.33 mV in Metal5, 8.08 mV
in the stack down to the rail and 0.18 mV in the rail (13.4 of the solver's 13.4 mV). At
``VSS``'s worst cell, a filler cell in the lanes, it is 1.55, 3.21, 2.65 and 0.49 mV, then
3.66 mV in the stack and 0.05 mV in the rail (11.6 of 11.6 mV). The split takes the solver's currents and
rebuilds each resistance from the database the way the solver models it, and its totals agree
with the solver's drop within 0.1% at every reported point. Note that the parts follow one
current path from a tap, and another path of equal drop can divide the same total
differently. The solver cuts a rail into pieces at every pin edge, and pieces a few nanometres
wide make its Metal1 part larger than the rail's real resistance.

Current density
~~~~~~~~~~~~~~~

At 1.25 times the typical corner's currents, against the technology LEF's
``DCCURRENTDENSITY`` (taken as the 125 C limits, since the LEF names no temperature):

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst wire or via
     - Share of the LEF limit
   * - Metal1
     - 0.44 um rail, 0.177 mA
     - 40.2% of 1 mA/um
   * - Via1 to Via4
     - two-cut stack, 0.141 mA
     - 17.6% of 0.4 mA a cut
   * - Metal4 (macro pins)
     - 2.81 um, 1.85 mA
     - 32.9% of 2 mA/um
   * - Metal5
     - 3 um strap beside a macro, 3.23 mA
     - 53.8% of 2 mA/um
   * - TopVia1
     - 69 cuts, 8.56 mA
     - 8.9% of 1.4 mA a cut
   * - TopMetal1
     - 20 um strap from a tap, 72.9 mA
     - 24.3% of 15 mA/um
   * - TopVia2
     - 100 cuts under a tap, 72.9 mA
     - 7.3% of 10 mA a cut
   * - TopMetal2
     - 20 um strap, 23.9 mA
     - 7.5% of 16 mA/um

The worst is Metal5 at 53.8%, within 70%. Sign-off's solver models no temperature rise of
the metal, and the drop is static only.

Known risks
-----------

Three places were known to be tight when the floorplan was set. Their figures below are
from run S9's sign-off folder (the final database of its second ECO round, the release),
read by ``make risk-figures`` (``scripts/risk_figures.py``): setup at the slow corner, hold
at the fast corner, and signoff's static drop at the slow corner.

* Sample bus. The bus crosses the die in one ``clk_smp`` cycle through the central
  channel, from the west register to the east register. Its 144 bits and their repeaters
  are routed about two thirds on Metal5 and one third on Metal3 (470 mm in all, read from
  run S3's final database), with a few Metal2 and Metal4 hops. Setup slack is 2.56 ns from
  ``smp_in`` to the west register, 6.33 ns across the die and 4.22 ns from the east
  register to ``smp_out``. Hold slack is 0.461 ns at the west register's inputs, 0.740 ns
  at the east register and 0.043 ns at ``smp_out``. The east registers are clocked about
  0.2 ns before the west ones at the fast corner; the ECO stage holds the ports to either
  register next to the clock's mean arrival and put 217 delay cells on the bus for it.
* Traceback step. A report must follow its decision by at most 15 cycles, and the bench
  measures 13 (``isolated``). Each step is two cycles, from a backpointer macro's read-data
  register through the nibble select into the traceback, and from the traceback into the
  next macro's address. In run S9 the address half meets setup by 0.064 ns (189 paths,
  into the backpointer SRAMs) and the read half by 0.091 ns (87 paths); hold at their
  endpoints is 0.064 and 0.128 ns. In S6 the address half missed by 0.081 ns and the read
  half by 0.031 ns; in S5 the read half missed by 1.18 ns, where a ``sg13g2_nand3_1`` of
  the read select drove 0.15 pF at 2.08 ns of slew. The repair margins (S6) and the
  read-data registers placed with their load-enable gates (S8) closed both halves.
* Lane current. The lanes draw dense current in the east field, far from the taps. Their
  worst drop is 9.09 mV (0.84%) on ``VDD`` and 9.29 mV (0.86%) on ``VSS``, against 9.57 mV
  and 9.68 mV for the whole block, all against 1.6%.

Sizes and margins
-----------------

These figures are derived here or taken from the run records, which name the run.

* Metric width: the fixed point of ``m = 4095 + 7m/8`` is 32,760, and rounding adds at
  most 7, so 16 bits hold every metric with no saturation.
* Line buffer: a row needs 18 rows of the previous map (shift -8 to +7, plus or minus
  one), so 20 rows leave two of slack. The slack is used up exactly at a map start (see
  Line buffer).
* Traceback latency: a start two edges after the decision, five reads at two cycles each
  and the report register give 13 cycles from the decision to ``rpt_valid``, against 15.
* SRAM read: the read-data register has 8.333 ns less 6.48 ns of access (slow corner),
  0.32 ns of 5% derate, 0.25 ns of uncertainty and about 0.3 ns of scan-flop setup, so
  about 1.0 ns, which the register must spend on the wire from the macro's pins. It is
  placed below its own output pin.
* Cell count: the planned size is the synthesized one, 80,863 cells at the RTL freeze
  (run F3), in place of the statement's estimate of about 30,000 placed cells. The window
  select, the line buffer, the queues and the register file alone take over 60,000 cells,
  and none of them shrinks with fewer lanes, so no lane count comes near the estimate
  (run record of the first synthesis). Scan flops take 15,292 of the cells. The placed
  count adds the clock trees, the timing and electrical repair, taps and antenna diodes,
  and the run records give it by kind. The count stays under sign-off's ceiling of 1.5
  times the specification's 60,000 cells.
* Core: 4.122 mm2 of cells and macros at the RTL freeze (run F3), at 52% utilization and
  1.5:1, give a core of 7.923 mm2 and a die of 3,478.08 x 2,328.72 um (8.10 mm2). The
  outline is fixed there: the flow sets it as the die, so a change of the RTL no longer
  moves it.
* Macro field: the stack of eight rows is 1,531 um, which leaves about 760 um of the core
  height for the channels. In run P6 the backpointer pin channels are 130 um, the central
  channel 111 um and the metric pin channels 190 to 194 um, all above the plan's 80, 70
  and 120 um.
