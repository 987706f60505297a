First full runs: global routing
===============================

Runs F1 and F3 are the first full runs to GDS (``make final``) of the RTL with the traceback
step inside the macro field (run P9). Both build the clock trees and repair timing after
them (``flow/post_cts.tcl``), then route. A global route of run P8's placed database, made
alone beside F1 with the same layer settings, located the congestion.

Cause
-----

F1 (RTL 166f79c, floorplan of P9) did not finish its global route: after its extra rounds
the router still reported 16,220 overflowing tiles (round 5) and 20,000 (round 25), and the
run was stopped. The global route of P8's database showed where (``p8-congestion.png``,
made by ``flow/congestion_map.tcl`` and ``flow/congestion_map.py``)::

    Layer    Demand    Resource   Overflow
    Metal2   259,977    528,071     14,946
    Metal3   500,813    882,537      8,301
    Metal4   429,019  1,286,938     14,429
    Metal5   566,531  1,508,040      3,601

37,000 of the 41,000 overflows lay over the macro rows, as vertical Metal2 and Metal4
wires across the back-to-back pairs of rows. No signal can cross a macro row here: Metal1
to Metal3 are blocked over the macros, their supply pins take Metal4 and the router keeps
Metal5 for the grid's straps. The wires came from cells that placement had put in the pin
channels although they belong elsewhere (threshold unit, metric read data selects, reset
buffers), so that one channel was wired to the next through the macros. The rest sat at
the channel mouths, where Metal3 was full, and the middle of the logic field had
essentially none.

Fixes (a79de79, df9829e):

- Each pin channel is an exclusive region up to the field's east edge for the read side
  of its four macros, and the central channel for the west sample register. Soft
  blockages were tried first, but global placement counts every blockage against each
  region's free area and diverged.
- The backpointer macros' read logic is its own module (``tbd_bp_read``), so that it
  joins its macro's read-data register in the channel, and the ring of backpointer
  macros changes tile only at the field's east end.
- Global-route adjustment of Metal3 from 0.5 to 0.3 (Metal2 0.65, Metal4 and Metal5
  0.15 as before).
- Routability-driven placement off: with the channels as regions, its loop reverted and
  inflated 16 times without ending.

Result
------

F3 (RTL df9829e) after 30 rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          528483        252955           47.86%             0 /  2 /  3
    Metal3         1214086        625450           51.52%             2 /  0 /  4
    Metal4         1286637        414253           32.20%             0 /  0 /  0
    Metal5         1513543        468519           30.96%             1 /  0 /  1
    Total          4542749       1761177           38.77%             3 /  2 /  8

The eight overflows are a wire or two at a macro corner by the channel mouths (x 1,562 to
1,584 um, y 770 to 785 um) and one at the west edge. ``f3-congestion.png`` shows the macro
rows clear. The global route then stopped on GRT-0116, so it now has 100 rounds and may
leave what is left to the detailed router.

With 100 rounds F3's global route ended with no overflow (round 33), in 9 minutes::

    Metal2          528483        259061           49.02%             0 /  0 /  0
    Metal3         1214086        611577           50.37%             0 /  0 /  0
    Metal4         1286637        411616           31.99%             0 /  0 /  0
    Metal5         1513543        460220           30.41%             0 /  0 /  0
    Total          4542749       1742474           38.36%             0 /  0 /  0

F3 after the tree and global route
----------------------------------

F3's repair after the tree left clk_core at -0.057 ns (three endpoints) and hold at
+0.100 ns, on wires estimated from placement. On global-route parasitics the picture
changed::

    setup  WNS -0.841 ns  TNS -28.6 ns   551 endpoints   u_bp_store/gen_macro[7].u_sram/rdata_q[62] D
    hold   WNS -2.176 ns  TNS -833 ns  2,695 endpoints   u_metric_store/gen_bank[1].gen_macro[1] A_ADDR[1]

Two causes, both from the same blind spot: placement estimates draw wires straight across
the macro rows, and the routes go round the field's east end.

- The read-data registers of backpointer macro 7 drifted along their channel, which was one
  region from end to end, away from the macro's output pins. The read path has about 1 ns
  for that wire.
- The tree builder clocks the macros from a tree of their own, clustered by distance. Its
  ``buf_16`` at (402, 1213) um, in the central channel, drives backpointer macros 5 and 6
  and metric macros 0/0 and 0/2, whose pins face three different channels; the one at
  (1192, 790) drives metric macros 0/1, 0/3 and 1/1 across the metric seam. Those clock
  nets are routed round the field, a millimetre or more longer than estimated, which we
  take to be the cause of the hold miss at the macros' inputs. The clock arrivals on
  global-route parasitics were not reported separately.

The clock report of F3's tree (``scripts/clock_report.tcl`` on ``4_cts.odb``, placement
estimates) also failed: the clocks of backpointer macros 0, 1, 3, 4 and 5 arrived up to
0.12 ns after their earliest read-data register, and clk_core's registers spread over
1.29 ns (3.60 to 4.89 ns) at the slow corner. The scan shift check passed on F3's netlist
after the tree: all ten chains shift a 1,888-bit pattern through in their listed lengths.

F3 was stopped in its hold repair (10 rounds, 33 buffers, -1.80 ns) after 70 minutes in
the global-route stage. Fixes for the next run, F4:

- Every SRAM read-data register is placed below its own output pin after global placement
  (``flow/read_registers.tcl``), and detailed placement legalizes them.
- A macro clock pin that arrives after its read-data registers moves up the tree within
  the fanout limit (``flow/sram_clocks.tcl``). On F3's tree all sixteen then come out
  0.04 to 0.42 ns early.
- No repair on global-route parasitics (``SKIP_INCREMENTAL_REPAIR``): it cannot mend the
  macro clock nets, and F3 showed it would take hours.

Not fixed yet: the macro tree's clustering across channels. Each channel's macros should
hang on a clock buffer in that channel, fed along the channel from the field's east end.

F4
--

F4 (RTL df9829e, flow as of 5646ae0, which has no repair on global-route parasitics) placed
the read-data registers at their pins and moved nine SRAM clock pins up the tree; after
the tree all sixteen arrived 0.05 to 0.34 ns before their earliest read-data register
(placement estimates), and the repair after the tree left -0.34 ns on 25 endpoints and
hold at +0.10 ns. Global route ended with no overflow after 26 rounds, and antenna repair
at global route left none (``f4-congestion.png``).

On global-route parasitics, with no repair there, F4 reads -6.08 ns (TNS -2,926 ns) and
hold -2.53 ns. The worst setup path is the metric bank select (``read_bank_land``) into the
256 load multiplexers: ``buf_1`` fanout buffers with 3.2 to 3.6 ns slews on wires longer
than placement estimated. The skew report shows the other cause: the clock reaches metric
bank 1's read-data registers at 7.53 ns, against 3.42 ns at line-buffer registers. Their
leaf buffer sits beside them, so the delay is in the trunk: the tree builder clusters and
balances with straight-line wires, and the routes between its levels go round the macro
rows. The worst hold path is an SRAM input (metric macro 1/3) behind the same kind of late
macro clock.

Detailed routing converged to no violation in 17 rounds (40 minutes on 14 threads), and
antenna repair after it cleared 145 violations in two rounds. Cells at the end: 108,495
placed (no fill, 15,387 flops, 58,151 logic, 27,042 buffers of which 12,940 from timing
repair and 5,569 in the clock trees, 1,290 antenna diodes), 2.21 mm2 of standard cells
with the macros' 2.40 mm2. The flow's final report, on its own extraction, reads::

    finish report_wns     wns max -9.01
    finish report_tns     tns max -4089.90
    max slew violation count 1350
    max fanout violation count 231
    max cap violation count 399
    clk_core setup skew 3.54 ns (6.32 ns at metric bank 1's read-data registers,
                                 2.99 ns at line-buffer registers)

``f4-final.png`` is the routed layout, fill cells left out. Run P10 is F4's placed
database through the placement's own timing repair (``make place-repair``), read as P9
was: clk_core -0.07 ns on 13 endpoints (TNS -0.26 ns), hold +0.03 ns, so the placed
timing target still holds with the channel regions and the read registers at their pins. The sign-off run on F4 is in
``signoff.rst``.

F5
--

F5 (RTL df9829e, flow as of fe6db13) takes the fixes that F4's sign-off asked for:

- A clock trunk per clock and a tap per pin channel (``flow/clock_trunk.tcl``, before the
  tree). Each clock's sinks are grouped by where they stand: one group for each pin
  channel (a macro's clock pin counts to the channel it faces), one for the rest. Each
  group gets its own ``buf_16`` tap, in the channel at its east end or beside the port;
  the channel taps hang on placed ``buf_16`` trunk buffers at most 250 um apart, from the
  port to the field's east edge midway between the channels and then north and south along
  it. ``clock_tree_synthesis -clk_nets`` then builds one tree below each tap and below each
  of the 40 line-buffer clock gates, and no tree crosses a macro row. clk_core got 19 trunk
  buffers and five taps, clk_smp 9 and two taps (sample registers west in the central
  channel, east against the east edge); clk_reg has no sink in a channel and keeps its
  port net as its root.
- The two macro columns stand 5 um apart (``flow/macro_place.tcl``), for NW.b1, NBL.c and
  NBL.d.
- TopMetal1 and TopMetal2 straps 20 um wide (pairs 30 um apart), and Metal5 macro straps
  3 um (``flow/pdn.tcl``), for the drop and the current density that F4 missed.

After the tree, on placement estimates at the slow corner (``flow/clock_groups.tcl``, in
``flow/post_cts.tcl`` ahead of the repair):

.. list-table::
   :header-rows: 1

   * - Tap
     - Registers
     - Register clock min / mean / max (ns)
     - Macro clock (ns)
   * - clk_core, backpointer channel 0
     - 337
     - 3.708 / 3.739 / 3.762
     - 3.006 to 3.009
   * - clk_core, backpointer channel 1
     - 337
     - 3.308 / 3.335 / 3.360
     - 2.604 to 2.608
   * - clk_core, metric channel 0
     - 263
     - 3.287 / 3.311 / 3.374
     - 2.599 to 2.604
   * - clk_core, metric channel 1
     - 263
     - 3.695 / 3.722 / 3.779
     - 3.010 to 3.015
   * - clk_core, logic field
     - 14,847
     - 2.498 / 2.855 / 3.121
     - none
   * - clk_smp, central channel
     - 160
     - 2.772 / 2.790 / 2.809
     - none

Every SRAM clock now arrives 0.68 to 0.71 ns before its earliest read-data register
(``flow/sram_clocks.tcl`` moved none), where F4's routed tree had them up to 0.51 ns late.
In each channel the tree builder put the four macros on a tree of their own, three buffers
deep, and the registers on one eight or nine deep. The spread of clk_core over all its
registers is 1.28 ns (2.50 to 3.78 ns): the channels at the north and south ends of the
trunk come 0.4 ns after the middle two, and all four after the logic field's mean by
0.45 to 0.9 ns. That spread is placement-estimated, not routed; it is what the repair after
the tree then worked against: 4,132 setup endpoints at -3.81 ns came to 310 at -0.37 ns
(83 buffers, 568 cells resized), and 1,954 hold endpoints took 2,344 hold buffers. The worst
setup path left is a traceback gate (``nand2_2``) driving 0.27 pF to the report queue at
1.3 ns of slew, which repair on global-route parasitics would have buffered. Each gated
line-buffer tree took about 69 buffers for its 128 registers, eight deep: the gated
registers spread over the window region, and the tree builder buffers every 100 um.

``f5-cts.png`` is the placement after the tree: the 5 um gap between the macro columns,
the channels' read side, and the top straps at their new width.

The repair on global-route parasitics came back for F5 and was stopped: after 16 minutes of
global routing (no overflow, 25 rounds), ``repair_design`` treated its first 60,000 nets in
about 10 minutes and then slowed to about 1,000 nets in 5 minutes. F5 then ran again from
the tree with that repair left out, as F4 did (``SKIP_INCREMENTAL_REPAIR = 1``).

Global route ended with no overflow after 25 rounds (12 minutes on 7 threads), and antenna
repair at global route left none (1,067 violations; 538 jumpers and 1,098 diodes in four
rounds).
The flow's report on global-route parasitics (``5_global_route.rpt``), against F4's at the
same stage:

.. list-table::
   :header-rows: 1

   * - Slow corner, global-route parasitics
     - F4
     - F5
   * - WNS (ns)
     - -6.08
     - -3.07
   * - TNS (ns)
     - -2,926
     - -780
   * - Worst hold (ns)
     - -2.53
     - -0.10
   * - Slew / capacitance / fanout violations
     - not read
     - 925 / 235 / 171

The clock is no longer the cause. Clock slews along the trunk and the channel trees are 40
to 90 ps; metric bank 1's tap is reached at 2.21 ns and its read-data registers at 3.21 ns,
against 7.53 ns in F4. What is left are the fanout trees of ``flow/fanout_trees.tcl`` for
the scan enable and the resets, which are built on straight-line estimates like F4's clock
was and reach the channels round the field: the worst path is ``test_scan_en`` to a metric
bank 1 read-data register (``buf_4`` fanout buffers driving 0.75 to 1.16 pF at up to
3.97 ns of slew, -3.07 ns against its 8.33 ns ``set_max_delay``), and the same tree of
``rst_core_n`` gives recovery -1.77 ns there. The worst register path is a line-buffer
metric into lane 5 (-2.86 ns). The fanout trees into the channels need the clock's
treatment: one branch per channel, fed from the field's east edge. ``f5-congestion.png``
is F5's global-route map. F5's detailed routing
was started and stopped unfinished, so F5 has no sign-off run.

F6, to global placement
-----------------------

F6 (flow as of the commit that records it) is F5's floorplan and placement with the fanout
trees of ``flow/fanout_trees.tcl`` split like the clock: the loads in each pin channel get
a tree of their own, whose top joins the rest at a buffer beside the channel's mouth, just
east of the field. Judged on the globally placed database (``3_3_place_gp.odb``) by
counting the fanout nets that have pins in two or more channels (a pin over a macro counts
to the channel it faces): F5 has 30 of 4,398 such nets (the reset tree's clusters across
the metric and backpointer seams among them), F6 none of 4,415. After detailed placement
F5 still has 30 and F6 one: the scan enable's top-level net, which joins the two metric
channels' mouth buffers to logic-field buffers; detailed placement moved the two mouth
buffers 3.5 um west, just inside the channels' east ends (x = 1,586 um, field edge at
1,589.44 um), so they count to the channels, while the net itself runs in the logic field
along the field's edge. The reset tree of
clk_core is four levels deep (13,766 loads in the logic field, 260 to 328 in each channel)
and the scan enable's five.

F6's tree (the same trunk and taps) came out within 10 ps of F5's at every tap, and its
SRAM clocks again 0.68 to 0.71 ns ahead of their read registers. The repair after the tree
left -0.33 ns on 195 endpoints (F5: -0.37 ns on 310), the worst now in the traceback
(``read_doppler_late``) rather than at the report queue, and took 2,208 hold buffers (F5:
2,344). F6 was not taken past the tree.

F7
--

F7 (RTL and flow 0f80545) takes the die from the specification's fixed outline (3,478.08 x
2,328.72 um, ``DIE_AREA``) instead of the utilization, copies the metric bank select per
macro position, and gives the window region the whole logic field east to the east sample
register (1,701 x 1,454 um at 39%, against 1,460 um at 45% in F5). The scan enable and the
scan ports are bounded at the shift period in ``func``.

The first start of F7 showed that synthesis merges equal registers: the four bank-select
copies came out as one flop, and so did the 20 per-slot ``column_half`` copies of the line
buffer, whose RTL comment said that synthesis keeps them apart. With ``(* keep *)`` on
their ``always`` blocks the netlist has all 24 (``1_2_yosys.v``), and that is the F7 that
ran on.

After the tree (placement estimates, slow corner; ``flow/clock_groups.tcl``):

.. list-table::
   :header-rows: 1

   * - Tap
     - Registers
     - Register clock min / mean / max (ns)
     - Macro clock (ns)
   * - clk_core, backpointer channel 1
     - 336
     - 3.321 / 3.354 / 3.377
     - 2.622 to 2.627
   * - clk_core, backpointer channel 0
     - 335
     - 3.732 / 3.760 / 3.818
     - 3.026 to 3.030
   * - clk_core, metric channel 0
     - 263
     - 3.304 / 3.329 / 3.400
     - 2.615 to 2.619
   * - clk_core, metric channel 1
     - 262
     - 3.721 / 3.745 / 3.784
     - 3.031 to 3.035
   * - clk_core, logic field
     - 14,747
     - 2.543 / 2.920 / 3.172
     - none
   * - clk_smp, central channel
     - 160
     - 2.751 / 2.770 / 2.778
     - none
   * - clk_smp, logic field
     - 3
     - 0.666
     - none

Every SRAM clock arrives 0.69 to 0.71 ns before its earliest read-data register. The repair
after the tree ended at -0.165 ns on 12 endpoints (F6: -0.33 ns on 195) and hold +0.100 ns
with 2,049 hold buffers. Two faults showed in F7's placed database:

- The 256 bank multiplexers of the load bus lay anywhere from x = 88 to 2,600 um, in both
  metric channels and across the window region, and the four select copies at the east
  edge. A multiplexer in one channel takes its other input from the other channel round
  the field's east end (run S1's -5.8 ns paths, 2,481 endpoints, were of this kind).
- The clk_smp tap beside the port carried 146 pins, the east sample register's 144 among
  them, but only 3 timed registers: the tree builder split the east register off onto a
  cloned tap buffer (``clonenet_1_clktap_clk_smp_logic_out``), which is not among the
  ``-clk_nets`` roots and so got no tree. The new check in ``flow/clock_groups.tcl``
  reports it on F7's tree as ``clk_smp: 144 clock pins below no tap``.

Global route (0 overflow) was run twice from F7's tree, side by side on 6 threads each:

.. list-table::
   :header-rows: 1

   * - Slow corner, global-route parasitics
     - F7, no repair there
     - F7, variant f7r, repair on global-route parasitics
   * - WNS (ns)
     - -3.32
     - -0.92
   * - TNS (ns)
     - -829
     - -20.5
   * - Setup / hold endpoints failing
     - not read / not read
     - 81 / 0
   * - Slew / capacitance / fanout violations
     - not read
     - 65 / 15 / 103
   * - Stage time
     - about 32 minutes (stopped after its report)
     - 53 minutes

Without repair the worst path is a line-buffer clock-gate enable, whose ``nor4_1`` drives
0.35 pF at 8.9 ns of slew. In f7r, ``repair_design`` treated all 107,318 nets in
10 minutes (545 nets repaired, 573 buffers), and its slowest stretch was 69,000 to 80,000
nets in 4.5 minutes; F5's slowdown (1,000 nets in 5 minutes after the first 60,000) did
not recur. F5's database is gone, so which nets F5 was working on then cannot be read any
more; the difference between the two is F6's fanout trees, which no longer cross channels.
``repair_timing`` then reached +0.001 ns and 0 hold misses in 5 minutes (13 buffers, 158
cells resized, 277 hold buffers). The figures in the table are read after antenna repair,
which came after the repair: its 1,105 diodes and 446 jumpers lengthened and loaded nets
again, and the worst path ends on an ``a21oi_1`` driving 0.23 pF at 2.97 ns of slew into a
line-buffer row slot. The flow now repeats the repair after antenna repair
(``flow/post_global_route.tcl``). F7 was not taken to detailed routing: its load bus and
east sample clock were already fixed for F8.

``f7r-congestion.png`` is f7r's global-route map (``flow/congestion_map.tcl`` and
``flow/congestion_map.py``). The window's cells still end about 400 um short of the east
edge, as in F5: the larger region did not spread them, because global placement fills a
region to the flow's target density (``PLACE_DENSITY`` 0.55) wherever its nets pull, and
leaves the rest of the region empty. Its tracks are again near 100% used. Spreading the
window needs a lower density for its cells, not a larger box; that is not yet done.

F8
--

F8 (RTL 0f80545, flow 08b5ae8) is F7 with the fixes that F7 showed, and the grid of the
specification:

- The load bus has a region of its own (``load_bus``, 50 x 765 um) just east of the field
  between the two metric channels' mouths, and the window region starts east of it. After
  the tree the 256 multiplexers stand at x = 1,550 to 1,650 um and the select copies at
  x = 1,610 to 1,627 um (F7: 88 to 2,600 um and the east edge).
- The east sample register has a clock tap of its own at its centre, on a trunk leg from
  the port. The tree check reports every clock pin below a tap.
- TopMetal1 pairs at every fiftieth of the die width (``doc/spec.rst``, Power grid).
- Repair on global-route parasitics, and a second round after antenna repair.

After the tree the taps read as F7's within 10 ps (clk_smp's east tap: 160 registers at
2.01 to 2.05 ns), every SRAM clock 0.69 to 0.71 ns before its earliest read register, and
the repair after the tree ended at +0.003 ns, with hold +0.100 ns after 2,286 hold
buffers. Global route (43 minutes on 10 threads, 0 overflow):

.. list-table::
   :header-rows: 1

   * - Slow corner, global-route parasitics
     - after repair and antenna repair (``5_global_route.rpt``)
     - after the second repair (``5_global_route_second_repair.rpt``)
   * - WNS (ns)
     - -0.61
     - -0.16
   * - TNS (ns)
     - -6.20
     - -0.22
   * - Setup / hold endpoints failing
     - 46 / 0
     - 5 / 0
   * - Slew / capacitance / fanout violations
     - 33 / 30 / 108
     - 6 / 1 / 1

The first repair took 3 minutes for ``repair_design`` and 5 for ``repair_timing``, and the
second round 10 minutes in all. The worst path left is a line-buffer row slot into lane 4's
metric register. With no overflow and the global-route WNS within 0.3 ns, F8 went on to
detailed routing on 14 threads.

Detailed routing of F8 started at 20:52 on 14 threads: pin access took 8 minutes and the
first pass 14 minutes (47,067 violations), and the rounds after it brought the count down
as follows::

    47067 9474 8420 711 242 149 110 69 65 65 44 44 11 4 4 4 3 3 3 1 ... 1 0

One violation stayed from round 20 to round 43, and round 44 cleared it: detailed routing
ended with no violation after 2 h 13 min (12.45 m of wire, 897,229 vias). The antenna
check after it found 181 violations, the repair inserted 296 diodes, and the router's
rerun was still going when these records were written. F8 therefore has no final database
yet, no extraction and no sign-off run. Its figures stand at global route above.
``f8-congestion.png`` is F8's global-route map: the load-bus strip east of the field, and
the window's cells still short of the east edge, as in F7.

F9
--

F9 asks whether the window's cells should fill their region. F7 and F8 left about 400 um
at the east edge empty, because global placement packs the line buffer and lanes to
``PLACE_DENSITY`` (0.55) where their nets pull, and the region holds them at 40%. F9 is the
flow of run S2 (commit b2b7309, RTL 0f80545) with the target density at 0.46 and the two
small regions that sat above it re-sized to 40% (the east sample register, 142 to 213 um
long, and the traceback, 287 to 323 um). It ran to global route on 4 threads beside S2's
detailed route.

Placement now reaches about 3,260 um in the window's rows (150 to 200 um short of the
edge) and about 3,030 um in the north part of the field. The wires grew and the timing got
worse:

.. list-table::
   :header-rows: 1

   * - Global route, after the second repair
     - S2 (density 0.55)
     - F9 (density 0.46)
   * - Wirelength
     - 14.95 m
     - 15.58 m
   * - Metal2 / Metal3 usage
     - 48.9% / 50.0%
     - 53.7% / 55.0%
   * - WNS / TNS
     - -0.16 / -0.22 ns (5 endpoints)
     - -0.44 / -1.82 ns (26 endpoints)
   * - Slew / capacitance / fanout violations
     - 6 / 1 / 1
     - 0 / 0 / 3
   * - Overflow
     - 0
     - 0

The cells spread, but every net that crosses the window gets longer, so the tracks in use
rose rather than fell, and setup lost 0.28 ns. S2's detailed route also needed only an
hour on this machine (run S2, in the sign-off records), so the congestion that F9 was meant to relieve no longer
costs much run time. F9 is not taken into the flow, and the 0.55 target stays.

F10
---

F10 is the RTL with the release stages and the register port's access registers (commit
72a5f1c), the cut row at the tile seams, and the wire capacitances fitted to S2's
extraction in every stage (``LAYER_PARASITICS_FILE=flow/layer_rc.tcl``: Metal3 to Metal5
at the extracted values, all 11% up at the slow corner). It ran on 4 threads beside S2's
sign-off and the ECO runs.

Placement repair inserted 9,774 buffers (S2: 9,208). After the tree, repair left -1.13 ns
on 639 endpoints, where S2 had met (+0.003 ns), with 2,048 hold buffers (S2: 2,286). On
global-route parasitics repair_design fixed 299 slew, 66 fanout and 219 capacitance
violations, and repair_timing then stalled at -4.89 ns on the write data of metric bank 1
(a lane's ``metric_q`` through three ``wire`` buffers to macro ``A_DIN[25]``), with 1,475
endpoints failing; it had not finished after an hour, and the run was stopped there.
The same pin has +5.65 ns on placement estimates after the tree, and S2's routed
sign-off met it. Either the fitted values overstate these nets at global route, where the
route's layers are assigned, or the routes go round the macro rows; which one is not yet
known, so the fitted values stay an option.
