ECO on S5's base route (S5e): the pre-route margins in the ECO
==============================================================

S5e is the ECO stage run on S5's base route in S5's clone, with the flow files of 3c1e367
(``make -f flow/flow.mk eco NUM_CORES=10``, 01:59 to 03:48 UTC). Against S5's own ECO stage
(65e1954) it carried the repair margins of 3c1e367 (``SLEW_MARGIN`` 50, ``CAP_MARGIN`` 20),
which its ``repair_design`` read from the configuration. A first start without them was
stopped after 13 minutes of ``repair_timing``, which held at -1.064 ns over 463 endpoints:
the backpointer read select is ``sg13g2_nand3_1``, the library's only three-input NAND,
with nothing to size it to, and its 2.08 ns slew was inside the library's limit. The ECO's
figures come from the same extraction as sign-off's; before the repair they equal S5's
sign-off to the picosecond::

    ECO before slow: setup WNS -1.181 ns, TNS -54.792 ns, hold WNS 0.288 ns
    ECO before: setup violations 180, hold violations 0
    ECO before: slew violations 42, capacitance violations 94, fanout violations 39
    repair_design -verbose -cap_margin 20 -slew_margin 50 -match_cell_footprint
    [INFO RSZ-0034] Found 1294 slew violations.
    [INFO RSZ-0038] Inserted 416 buffers in 568 nets.
    repair_timing ... final  WNS -0.061  Viol 2  (setup margin 0.05, placement estimates on new nets)
    [INFO RSZ-0032] Inserted 222 hold buffers.
    ECO change: 770 instances added, 956 resized, 11 removed, 3891 nets routed again
    detailed_route 3,331 s to 0 violations; antenna rounds of 135, 20 and 1 nets (742, 740, 697 s)
    ECO route: 0 routing violations, 3 antenna repair rounds
    [INFO ANT-0002] Found 3 net violations.      (sample_mid[133], sample_mid[137], smp_in[140])
    ECO after slow: setup WNS -2.000 ns, TNS -144.399 ns, hold WNS 0.251 ns
    ECO after fast: setup WNS 2.451 ns, TNS 0.000 ns, hold WNS 0.082 ns
    ECO after: setup violations 330, hold violations 0
    ECO after: slew violations 51, capacitance violations 23, fanout violations 28

The repair's estimate (-0.061 ns) did not hold once the changed nets were routed. The
worst path after the ECO runs from a line-buffer row-slot copy to ``metric_q`` through
``fanout16351``, a ``sg13g2_buf_2`` that the ECO's ``repair_design`` added: routed, it drives
0.59 pF at 1.81 ns of slew, and its loads stand from x = 1,930 to 2,084 um and y = 291 to
646 um. The added cells were legalized among locked cells (largest move 162.7 um), and in
the crowded line buffer their routes went long. Of the 770 cells, 332 are hold buffers from
the flow's hold margin of 0.1 ns (sign-off's fast-corner hold was +0.040 ns before the ECO,
so none was needed), 333 long-wire buffers, 52 fanout buffers, 30 slew buffers and 21
rebuffers. Three sample-bus nets that were routed again kept antenna violations after the
stage's three antenna rounds.

So the margins belong to the stages before routing, where the cells are placed with room
and repair runs on global routes, and the ECO should change as little as it can. Since
fc5166d the ECO's ``repair_design`` works to the library's limits without the margins, and
its hold margin is 0.02 ns on sign-off's parasitics. That ECO has not run on S5's base route.
S5e was not signed off: its own figures above, from sign-off's extraction, already show it
worse than S5's base.

Sign-off run S5: the row-slot RTL routed, signed off before its ECO
===================================================================

S5 was started as ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 83dcb3e whose
``build/`` held run R4's stages through global route. R4 synthesized the same RTL (e8d5e1f)
with the same flow files, the fitted wire estimates included, on 4 threads. The results were
touched in stage order, so make went on from detailed routing on 14 threads. Detailed routing
took 3 h 48 min, which left no time in the session for the ECO stage, the views and
sign-off. So ``make signoff`` was stopped when the base route was written, and the base
variant was finished (``make -f flow/flow.mk final``, 8 min) and signed off with every project
step (``make signoff-checks FLOW_VARIANT=base SIGNOFF_FLAGS=--record``). The clone took two
commits before its checks ran: 0ba15bd bounds the ECO's router, and 645aa3d is the drop
split's fix. Neither changes the base route. The ECO changes of 182cce0 and 65e1954 came in
during the run and were not run.

Detailed routing
----------------

The router reached one violation at its 19th iteration and held it through its 30th, where
the iteration bound ended the pass. The antenna repair then ran its five rounds, and each
round routed again up to the bound (its 30th iteration), because the same spot never
cleared::

    pass                    1      2     3     4     5     6
    diodes added            -    249    19     8     3     8
    violations at the end   1      2     3     4     5     6

After the last round there were 0 antenna violations and 6 router violations, all within
1 um of (1,992.6, 432.7) um in the line buffer::

    violation type: Short
        srcs: net:clknet_2_0_1_u_line_buffer\/gen_slot\[0\].gen_half\[0\].gated_clk net:clknet_2_0_1_u_line_buffer\/gen_slot\[11\].gen_half\[1\].gated_clk
        bbox = (1992.8600, 432.5000) - (1993.0600, 432.7000) on Layer Metal3
    violation type: Metal Spacing
        srcs: net:u_line_buffer/_05661_ net:clknet_2_0_1_u_line_buffer\/gen_slot\[11\].gen_half\[1\].gated_clk

Both clock nets are upper branches of gated line-buffer trees and carry the tree builder's
non-default rule, which doubles the spacing (0.42 um on Metal2 to Metal5, against 0.21 um).
Of the 5,549 clock nets, 380 carry such a rule, and 320 of those are in the line buffer. S4
stopped on the same kind of violation 17 um west of this spot. Sign-off sees one Metal2
spacing (routing) and one M2.b marker (DRC) there.

The ECO stage now reads the base route's last violation report, takes the non-default rule
off each net named there, and routes those nets again from their guides (182cce0, 65e1954).
A name that is not in the database stops the stage. The parsing and lookup were run on R4's
database against this report and against a report with an unknown net, which stopped the
stage with FLW-0984. The ECO itself has not run on S5.

Sign-off
--------

``SIGNOFF FAIL tbd (not signed off): 23 passed; failed: routing, drc; open: slack, clocks,
electrical``. Against S3, which is after its ECO, S5 before any ECO reads:

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - S3 (RTL 897538c, after ECO)
     - S5 (RTL e8d5e1f, base route)
   * - Setup, func, slow
     - -2.489 ns, 999 endpoints, TNS -378.6 ns
     - -1.181 ns, 180 endpoints, TNS -54.8 ns
   * - Hold, all corners
     - +0.021 ns
     - +0.040 ns
   * - Clock slew, typical
     - 246.55 ps on 8 pins
     - 189.29 ps on 1 pin
   * - ``clk_smp`` port skew, shift
     - 1.516 ns
     - 1.460 ns
   * - Slew, slow
     - 154 pins, worst 3.61 ns
     - 42 pins, worst 4.05 ns
   * - Capacitance, slow
     - 230 pins, worst 445 fF
     - 94 pins, worst 440 fF
   * - Routing, DRC
     - pass
     - 1 Metal2 spacing, 1 M2.b
   * - LVS, antennas, IR
     - pass
     - pass
   * - Power at the peak workload, slow
     - 234.9 mW
     - 234.9 mW
   * - Cells at synthesis, wire length
     - 81,003, 12.81 m
     - 81,404, 12.76 m

The project's own steps (``make signoff-checks``) gave 10 passed and 1 failed, the failure
being sign-off itself. The drop is 9.71 mV (0.90%) on ``VDD`` and 10.05 mV (0.93%) on
``VSS`` at the slow corner, and 0.87% and 0.90% at the typical corner. Current density at
1.25 times peaks at 55.8% on a Metal5 macro strap. Every SRAM clock arrives before its read
registers, at both corners, and all ten scan chains shift 1,899 bits through. The drop
split agrees with the solver within 0.1%::

    VDD  worst  FILLER_269_4905  2370.0, 1031.9  2410,5  1.72  2.55  2.73  0.00  2.49  0.22  9.71  9.71  0.90%
    ir_split PASS: 6 points split, each within 0.1% of the solver's drop
    check_em PASS: worst Metal5 at 55.8% of the LEF limit, within 70% (1,643,955 grid segments ...)
    risk_figures traceback step, backpointer address: setup 0.064 ns at slow_1p08V_125C over 175 paths

The run ended at 01:22 UTC, 5 h 2 min after detailed routing started.

The row-slot copies and the fitted estimates took the line-buffer class from the worst paths
to a share of them. The 180 failing endpoints, by start and end::

     71  u_bp_store rdata_q -> u_traceback read_doppler_late, stage_range, stage_doppler; u_report_queue store, head_data
     78  u_line_buffer row_slot copies and column_half -> u_line_buffer metric_q
     16  u_metric_store A_DOUT -> u_metric_store rdata_q (the macro's own read into its register)
      5  u_threshold read_select -> u_threshold head
      1  u_bp_store rdata_q -> u_bp_store A_ADDR

The worst path is the traceback step's read half (``u_bp_store/gen_macro[1].u_sram/rdata_q[16]``
to ``u_traceback/read_doppler_late[2]``, -1.18 ns). The worst slew is ``test_mode`` at the
reset stages' multiplexers (4.05 ns at slow), which the ECO repairs with the case lifted
since 0b68ec6. The worst capacitance is a line-buffer fanout buffer (``fanout15884``, 440 fF).
The flow's own final report, on its extraction without sign-off's 1.12 scale, read -0.76 ns
and TNS -18.0 ns.

Placed cells after routing: 108,925 (16 macros and 278,812 fill cells aside), of which 12,697
are timing-repair buffers, 8,636 other buffers, 5,780 clock buffers, 849 clock inverters, 40
clock gates, 15,475 flops and 1,249 antenna diodes.

.. image:: s5-final.png
   :alt: S5's final database, macro field on the west and logic field on the east

The picture shows the logic field ending about 400 um short of the east edge, apart from the
east sample tap and a column of cells near x = 3,200 um, and a few empty patches in the
field's northern half. Cells and macros take 59% of the core area, fill left out.

Not run: the ECO stage, the views of S5 and the release. The time of ``make signoff`` from a
clean checkout was not measured, since the stages to global route came from R4.

Drop split by layer against the solver, on S3's results
=======================================================

``scripts/ir_split.py`` failed its agreement test on S2 (6.92 mV rebuilt against the
solver's 8.30 mV at the central channel). On S3's slow-corner results it failed the same
way, further off at ``VDD``'s worst cell::

    VDD  worst  FILLER_326_5326  2572.3, 1251.2  343,2324  0.86  1.21  0.68  2.13  2.97  0.05  7.89  9.85  0.91%
    VDD: 924,148 segments (27,993 across pieces of a shape), 851,764 cuts, ... median 1.162 mV, worst 2.307 mV
    ir_split FAIL: the split's total is 19.9% off the solver's drop at a reported point (at most 10%), ...

For a comparison segment by segment, the solver wrote out its own network of each rail
(``write_pg_spice``, with sign-off's layer resistances). With the solver's resistances, the
script's own path search gives the solver's drop at every reported point within 0.05 mV, so
the taps and the path method were right and the rebuilt resistances were not. Two kinds of
segment differed:

- Via arrays. The solver puts a node at every cut of a via wider than its node pitch and
  merges it into a surviving node of the same piece of metal within half a pitch, so one
  via segment holds anything from 1 to 25 cuts. The script gave every segment of a via the
  via's average drop. Near a tap the segments of one TopVia2 array differ by up to a factor
  of two, and the least-sum path took the ones that the average understated.
- Metal1 widths. The solver merges the rails with the cells' pins and cuts the result
  across the rail wherever its outline changes, so a piece between two pin edges can be
  5 nm wide. The script took the widest box of the database that held both ends.

The script now cuts each layer into the solver's pieces and takes a segment's width from its
piece, adding the widths of two pieces whose shared edge holds it. Each via segment gets the
cuts that the solver's merge sends to it: shared nodes take theirs first, then nodes on a
piece's centre lines, then the rest by x and y. All 924,148 ``VDD`` and 888,696 ``VSS``
resistances then equal the solver's, and no cut or via segment is left over.

.. list-table::
   :header-rows: 1

   * - Point (slow)
     - Solver
     - Rebuilt before
     - Rebuilt after
   * - ``VDD`` worst
     - 9.85 mV
     - 7.89 mV
     - 9.84 mV
   * - ``VDD`` central channel
     - 8.84 mV
     - 7.49 mV
     - 8.84 mV
   * - ``VSS`` worst
     - 9.67 mV
     - 8.62 mV
     - 9.67 mV
   * - ``VSS`` central channel
     - 9.14 mV
     - 8.33 mV
     - 9.19 mV
   * - Median error over sampled pins, ``VDD`` / ``VSS``
     -
     - 1.16 / 0.79 mV
     - 0.001 / 0.001 mV

After::

    VDD  worst  FILLER_326_5326  2572.3, 1251.2  2420,10  2.11  2.32  2.70  0.00  2.21  0.51  9.84  9.85  0.91%
    VSS: 888,696 segments, 859,446 cuts, 0 via segments holding no cut, 0 cuts on no via segment; ... median 0.001 mV, worst 0.074 mV
    ir_split PASS: 6 points split, each within 0.6% of the solver's drop

The typical corner passes within 0.5%. The 0.6% left at ``VSS``'s channel point comes from
the pin's position, since the voltage file gives an instance's mean pin location and the
split takes the node nearest to it. ``make test-ir-split`` passes. The split has not been
run again on S2's results, nor inside a full ``make signoff``.

The parts follow one current path from a tap, and other paths give the same total divided
differently (``VSS``'s worst cell has 2.02 mV in Metal1 at slow and 0.15 mV at typical, fed
from another tap). The Metal1 slivers are the solver's model and not the rail's real
resistance, so sign-off's drop is pessimistic there. The figures of S1's split in the
specification's grid section came from the old script and are left as they were.

Sign-off run S4, stopped in detailed routing
============================================

S4 was to be ``make signoff SIGNOFF_FLAGS=--record`` on the row-slot RTL (e8d5e1f). To fit
a session, it ran in a clone of 216cc10 whose ``build/`` held run R2's stages through global
route: R2 synthesized e8d5e1f and ran the same flow files (nothing under ``flow/``, ``rtl/``,
``constraints/`` or ``scripts/`` changed between the two commits) on 4 threads. The results
were touched in stage order so that make went on from detailed routing, on 14 threads.

The router did not converge. It had 15 violations after 13 iterations, but then
held 10 to 2 violations from its 17th iteration to its 45th, and the iterations that cover
the whole die took 6 to 12 minutes each (S3's router reached none at its 22nd). The last violations were Metal2 spacing and shorts
between lane 4's nets and a line-buffer gated clock net near x = 1,976 um::

    violation type: Metal Spacing
        srcs: net:gen_lane\[4\].u_lane/_0807_ net:clknet_2_1_1_u_line_buffer\/gen_slot\[7\].gen_half\[0\].gated_clk
        bbox = (1976.0400, 837.3350) - (1976.1000, 837.6250) on Layer Metal2

At 2 h 45 min, with 2 violations and 19 iterations still allowed, the run was stopped,
because the ECO stage, the views and sign-off would have ended after this session's
landing time. No routed database, sign-off or release came from it. The flow now ends the
router at its 30th iteration (``DETAILED_ROUTE_END_ITERATION``) and leaves what remains to
the ECO stage's router; sign-off's DRC and routing checks show whether that clears it.

ECO stage against sign-off's parasitics: runs E4 to E7
======================================================

Sign-off extracts with the same OpenRCX rules as the flow and writes its slow-corner SPEF
with ``*C_UNIT 1.12 PF`` and its fast-corner SPEF with 0.88, while the ECO read its own
extraction at 1.0 at both corners. That was the whole gap between the ECO's -1.84 ns and
sign-off's -2.49 ns on S3. The ECO now gives each corner a copy of its SPEF with sign-off's
scale in the header. E4 is the ECO's extraction step alone on S3's final database (commit
0b68ec6's ``flow/eco.tcl``, two threads), and it reads what sign-off read::

    ECO before slow: setup WNS -2.489 ns, TNS -378.571 ns, hold WNS 0.169 ns
    ECO before: setup violations 999, hold violations 0
    ECO before: slew violations 154, capacitance violations 230, fanout violations 26

The fanout count differs because sign-off leaves antenna diodes aside.

Wire estimates were fitted again, to sign-off's own extraction (``make layer-rc``,
``scripts/fit_layer_rc.tcl`` and ``.py``, from S3's final database): per-layer resistance
and capacitance as ratios of sums over every routed segment, capacitance scaled 1.12 at
slow and 0.88 at fast. Timed on S3's global routes in one session:

.. list-table::
   :header-rows: 1

   * - Parasitics, func, slow
     - WNS (ns)
     - TNS (ns)
     - Endpoints missing
   * - Platform's ``setRC.tcl`` on global routes
     - -0.805
     - -12.5
     - 43
   * - ``flow/layer_rc.tcl`` on global routes
     - -2.487
     - -547.6
     - 1,498
   * - Sign-off's slow SPEF
     - -2.489
     - -378.6
     - 999

The fitted values get WNS and overstate TNS by 45%: the global-route estimate adds about
1.3 fF a net that a per-micron value can't remove (short nets come out 1.4 to 2.2 times
heavier than extracted). The platform's values hid most of the miss, which is why repair at
global route (S3 -0.42 ns) left -2.04 ns once routed. The flow does not take the fitted file
yet; run R4 takes it from placement to global route.

Commit 0b68ec6 also estimated the ECO's new nets with the fitted values, repaired slew and
capacitance to 80% of their limits, lifted ``test_mode``'s case analysis for that repair (the
resizer leaves constant nets alone, and ``test_mode``'s 54 loads were at 3.17 ns of slew;
1.08 ns after a repair without the case), put delay cells ahead of ``clk_smp``'s logic tap
and split clock leaves whose slew passed 150 ps at the slow corner (``flow/eco_clocks.tcl``).
E5 (platform estimates) and E6 (fitted estimates) ran the repair session alone on S3's
routed database before its ECO, two threads each, and stopped before routing::

    ECO clock clk_smp: 3 registers on the logic tap at 0.545 ns, 288 others at 2.149 ns
    ECO clock clk_smp: 2 delay cells ahead of clktap_clk_smp_logic, one moves its registers by 0.715 ns
    ECO clock leaves: 5 split for slew over 150.0 ps at the slow corner

.. list-table::
   :header-rows: 1

   * - Repair's own view, slow
     - E5 (platform estimates)
     - E6 (fitted estimates)
   * - Setup WNS / TNS
     - -1.286 / -59.2 ns
     - -1.396 / -95.8 ns
   * - Endpoints missing
     - 79
     - 202
   * - Slew / capacitance / fanout
     - 75 / 142 / 0
     - 77 / 110 / 0
   * - Cells added / resized
     - 759 / 696
     - 759 / 689

E5 and E6 ran without the 80% margins and the ``test_mode`` change. Their views mix routed
parasitics with estimates for the changed nets, so E6's more pessimistic figures are the
more honest ones. The worst path of both starts at a backpointer read register: a
``sg13g2_nand3_1`` in the read multiplexer (``u_bp_store/gen_macro[0].u_read``) drives
0.19 pF towards the traceback at 2.59 ns of slew, and the read register is clocked 1.1 ns
after the traceback's registers, since the SRAM clock comes first (sign-off on S3: -1.25 ns
at ``u_report_queue/head_data[25]``).

E7 ran the whole ECO stage of 0b68ec6 on S3's routed database before its ECO (10 threads,
``make eco`` into a variant of its own, then the final database and GDS). The repair added
1,179 cells (767 buffers from repair_design, 335 hold delay cells) and resized 764, routed
4,153 nets again, and the router took 27, 22 and 14 minutes for the repair and two antenna
rounds. It made things worse::

    ECO before slow: setup WNS -2.846 ns, TNS -1520.392 ns, hold WNS 0.074 ns
    ECO before: setup violations 1819, hold violations 0
    ECO before: slew violations 408, capacitance violations 404, fanout violations 50
    ECO change: 1179 instances added, 764 resized, 26 removed, 4153 nets routed again (5_4_eco_changes.rpt)
    ECO after slow: setup WNS -5.234 ns, TNS -1403.856 ns, hold WNS -0.464 ns
    ECO after fast: setup WNS 2.087 ns, TNS 0.000 ns, hold WNS -0.563 ns
    ECO after: setup violations 1094, hold violations 42
    ECO after: slew violations 275, capacitance violations 71, fanout violations 24

The worst setup path runs from a row slot to ``metric_q`` through line-buffer fanout
buffers that drive 0.25 to 0.81 pF once routed (one a new ``sg13g2_buf_1``), and the worst
hold misses are at ``metric_q`` flops on the line-buffer leaves that were split. The 80%
margins quadrupled the repair buffers (767 against S3's ECO's 195) in an already full line
buffer field, and the split leaves moved ``metric_q`` clocks. Both are taken out again
(48aa3ed); the corner scale, the fitted estimates for new nets, the ``test_mode`` repair and
the ``clk_smp`` tap delay stay. The stage as it now stands has not been routed, and no
sign-off ran on E7's database, since its own extraction already showed it worse than S3's.

.. image:: e7-final.png
   :alt: E7's final database, S3's placement: macro field on the west, logic field on the east with about 1 mm of it empty at the east edge

The picture shows S3's placement under the ECO's cells: the logic is packed into the west
two thirds of the logic field, and about 1 mm at the east edge holds little besides the
east sample register and scattered cells.

Fitted wire estimates through the flow: run R4
==============================================

R4 took R2's synthesis and floorplan (e8d5e1f) through placement, the clock tree and
global route with ``LAYER_PARASITICS_FILE=flow/layer_rc.tcl``, on 4 threads at low
priority beside S4. The same global-route database of R2, timed on the fitted values, reads
-2.88 ns (TNS -1,238 ns, 1,951 endpoints), not the -0.32 ns it read on the platform's::

    R2, global route, fitted values:  WNS -2.880 ns, TNS -1238.0 ns, 1951 endpoints
    R4 after the tree:                WNS -0.697 ns, TNS -83.4 ns
    R4 global route, first repair:    WNS -1.756 ns
    R4 global route, second repair:   worst slack max -1.27, tns max -53.02
    R4 global route:                  Total 4507906 1755112 38.93% 0 / 0 / 0 (overflow)

F10's stall (-4.89 ns in global-route repair with the earlier fit) did not recur: repair
saw the real wire loads from placement on and sized for them, and global route ended with
no overflow and 108,638 cells. Global route took 1 h 33 min on 4 threads. The flow now takes
the fitted values by default (``flow/config.mk``); R4 was not routed further, so the effect
at sign-off is not yet measured.

Sign-off from a clean checkout with the ECO stage: run S3
=========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit efe2ee7 (RTL 897538c:
the release stages and the register port's access registers), with ``build/`` empty and
14 threads. Synthesis to the clock tree took 19 minutes. Global route then stopped after
26 minutes in the second repair round with ``[ERROR GRT-0229] Vertical edge usage exceeds
the maximum allowed. (237, 280) usage=65535 limit=2800``: repair_timing ran inside an
incremental routing session, and an edge's usage count went below zero. Commit 44735d8 runs
repair_timing between sessions, as the flow's own first round does, and the same clone,
pulled to 44735d8, went on from global route (the stages to the tree have the same inputs
at both commits). From there to the sign-off verdict took 4 h 40 min: global route 32 min,
detailed route to no violation about 2 h 10 min, the ECO stage, the final database and GDS,
the views and ``signoff run`` (19 min). The project's own checks were still running when
this record was written; those read are given below.

Global route after the second repair round: WNS -0.42 ns, TNS -4.25 ns (S2 -0.16 ns). The
ECO stage (``flow/eco.tcl``) on the routed database::

    ECO before slow: setup WNS -2.043 ns, TNS -629.819 ns, hold WNS 0.072 ns
    ECO before: setup violations 1141, hold violations 0
    ECO before: slew violations 251, capacitance violations 237, fanout violations 50
    ECO change: 640 instances added, 432 resized, 15 removed, 2310 nets routed again (5_4_eco_changes.rpt)
    ECO route: 0 routing violations, 3 antenna repair rounds
    ECO after slow: setup WNS -1.840 ns, TNS -67.041 ns, hold WNS 0.116 ns
    ECO after: setup violations 233, hold violations 0
    ECO after: slew violations 80, capacitance violations 87, fanout violations 26

Verdict (with ``--record``, which wrote ``runs/signoff.csv``)::

    SIGNOFF FAIL tbd (not signed off): 24 passed; failed: drc, record; open: slack, clocks,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults

``drc`` and ``record`` fail only because their pending rows remained while nothing failed
under them: DRC now passes (the cut row at the tile seams cleared NW.b1), and the record is
renewed. Both rows are removed.

.. list-table::
   :header-rows: 1

   * - Item
     - S2
     - S3
   * - Setup, func, slow
     - -2.51 ns, 1,460 endpoints, TNS -1,067 ns
     - -2.49 ns, 999 of 48,258 endpoints, TNS -378.6 ns (row_slot[2] to metric_q)
   * - Shift setup and hold, scan ports
     - -0.49 ns setup; hold -0.95 ns in, -0.62 ns out
     - met
   * - ``clk_smp`` port skew, shift
     - 1.54 ns
     - 1.52 ns (limit 1.2), at the sample reset synchronizer's first stage
   * - Clock slew
     - 108 ps
     - 246.55 ps at the typical corner on 8 line-buffer ``metric_q`` clock pins (limit 150)
   * - Slew, capacitance (slow)
     - 339, 370 pins over
     - 154, 230 pins over; SRAM ``A_DIN`` slew 0.84 ns at typical (limit 0.476)
   * - DRC
     - 1,040 NW.b1 markers
     - passes
   * - LVS, antennas, routing
     - pass
     - pass
   * - Static drop, slow / typical
     - 0.88% and 0.89% / 0.87%
     - 0.91% and 0.90% / 0.89% and 0.87% (235 mW slow, 286 mW typical)
   * - Current density at 1.25 times
     - 55.5% (Metal5)
     - 55.7% (Metal5)
   * - Own clock report
     - fails (a root of fanout 32)
     - passes (every SRAM clock in time, every clock net within a fanout of 8)

The ECO's own extraction read -1.84 ns after repair, and sign-off read -2.49 ns on the same
database; the gap between them was already seen in E3 and is not traced. The setup misses
are the line buffer's row-slot selects; commit e8d5e1f holds the row slot once for each
group of multiplexers, and that RTL is not yet routed. No layout picture was made of this
run.

Sign-off from a clean checkout: run S2
======================================

``make signoff`` ran whole in a fresh clone at commit b2b7309 (RTL 0f80545, the flow of run
F8), with ``build/`` empty and 14 threads; ``HOME`` was the machine's own. It took 3 h 15
min, against 6 h 35 min for S1 on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis, floorplan, placement, clock tree
     - 19 min
   * - Global route with both repair rounds (0 overflow)
     - 22 min
   * - Detailed route to no violation (43 rounds), two antenna rounds (296 and 26 diodes)
     - 1 h 29 min
   * - Fill and final report
     - 8 min
   * - Hand-off views
     - 10 min
   * - ``signoff run signoff/tbd.toml`` (every group, ``-j 14``)
     - 26 min
   * - The project's checks (typical-corner drop 12 min, scan shift, clock trees, current
       density, drop split, taps, floorplan, four-state)
     - 38 min

Global route repeated F8 to the last figure (-0.16 ns, TNS -0.22 ns, 5 endpoints after the
second repair). The first detailed-route pass found the same 47,067 violations in 6 minutes
(14 in F8's session), and the rounds came down as F8's did.

Verdict::

    SIGNOFF FAIL tbd (not signed off): 24 passed; failed: ir, record; open: drc, slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults

    signoff-run FAIL, ir-typical PASS, scan-shift PASS, clock-trees FAIL, current-density PASS,
    ir-split FAIL, grid-taps PASS, floorplan-final PASS, four-state PASS: 6 passed, 3 failed

.. list-table::
   :header-rows: 1

   * - Check
     - S2
     - Cause
   * - ir
     - passes: 0.88% VDD, 0.89% VSS at the slow corner (231 mW); 0.87% at typical. It fails
       only on the stale ``tbd:ir`` row of ``signoff/pending``
     - the grid of the specification (20 um top straps, TopMetal1 pairs every fiftieth of
       the width); S1 had 2.43% and 2.49%
   * - record
     - 4 of 23 figures moved past their tolerance (setup -2.51 against -10.67 ns, hold,
       power at the slow corner, excepted endpoints)
     - ``runs/signoff.csv`` still holds run F4's figures
   * - lvs, antenna, routing, grid, power
     - pass
     -
   * - drc
     - NW.b1 1,040 markers along y = 592 and 1,798 um; NBL.c and NBL.d are gone
     - the column gap (5 um) cured the seam at x = 800 um; the two back-to-back tiles still
       abut (1.44 um), and their n-wells meet there
   * - slack, func setup
     - -2.51 ns slow, 1,460 of 48,040 endpoints, TNS -1,067 ns; typical and fast met
     - line-buffer row-slot selects and threshold read selects into their multiplexers, on
       weak fanout buffers whose routed load the estimates missed (below)
   * - slack, shift
     - setup -0.49 ns (register port ``hold_address`` to ``read_hold``); hold -0.95 ns
       (``scan_in[1]`` to a metric read-data flop); output hold -0.62 ns (``scan_out[8]``)
     - the register port's one-cycle read (mended in the RTL since); the scan ports'
       hold is not repaired in the flow, whose SDC holds them false for hold in ``func``;
       chain 8 ends on ``u_reset_sync_smp/second_stage``, clocked 1.5 ns before the mean
   * - clocks
     - port skew of ``clk_smp`` in shift 1.54 ns (limit 1.2), from the same chain end;
       clock slew 108 ps
     -
   * - electrical
     - slew 339 pins (worst 3.89 ns slow), capacitance 370 pins (worst 581 fF on a metric
       read-data flop), fanout 1 (the east sample tap's root drives 32), SRAM ``A_DIN`` slew
       at typical and fast (0.57 against 0.476 ns)
     - long nets underdriven; the tree builder's root on a small tap

The project's clock-tree check fails on the same fanout of 32 and passes every SRAM clock
(clk_core 2.23 to 3.97 ns at slow, skew 1.74 ns). Current density passes at 55.5% (Metal5
macro straps). The drop split fails its own consistency test: at the central channel its
rebuilt resistances sum to 6.92 mV where the solver gives 8.30 mV (16.6% off, at most 10%).

Wire estimates against extraction
---------------------------------

Global route saw -0.16 ns where the flow's own extraction of the routed database saw
-1.75 ns and sign-off -2.51 ns. On 1,023 sampled nets of S2's final database, wire
capacitance from the flow's extraction against the global-route estimate is 1.14 in all,
0.75 at the median and 1.33 on nets over 50 fF. A fit of extracted capacitance to routed
length per layer (563 nets) gives:

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform estimate (pF/um)
     - Fitted to extraction (pF/um)
   * - Metal2
     - 1.69e-4
     - 1.51e-4
   * - Metal3
     - 1.83e-4
     - 2.01e-4
   * - Metal4
     - 1.66e-4
     - 1.81e-4
   * - Metal5
     - 0.86e-4
     - 2.01e-4

Metal5 carries a quarter of the long wires at less than half its capacitance, so repair on
the estimates left those nets' drivers too small. On the worst path the row-slot flop drives
391 fF at 1.24 ns of slew and the ``sg13g2_buf_1`` fanout buffers after it up to 286 fF at
1.8 ns. ``flow/layer_rc.tcl`` gives the fitted values, 11% up at the slow corner and down
at the fast one, as sign-off's RC corners are. Run F10 took them into every stage
(``routing.rst``), and they are an option of the flow until its result is understood.

``s2-final.png`` is the layout of S2's final database. Placed cells by kind (final report): 58,107 combinational, 15,409 sequential, 12,923
timing-repair buffers (9,208 of them from repair at placement for slew, capacitance and the
fanout limit of 8, 2,286 hold buffers after the tree), 8,610 other buffers (fanout trees),
5,985 inverters, 5,568 clock buffers, 736 clock inverters, 40 clock gates and 1,539
antenna diodes: 108,917 in all, with 16 macros and 281,350 fill cells.

ECO stage on S2's routed database: runs E1 to E3
================================================

``make eco`` (``flow/eco.tcl``) ran on S2's ``5_route.odb`` on 10 threads, each time into a
variant of its own, beside S2's sign-off. It extracts the routed database in one session
(OpenRCX rewrites the wires that it reads, and the router then stops on them with DRT-1010),
then in a second session reads that SPEF, repairs, legalises the changed cells alone,
routes the changed nets again and repairs antennas. The figures are the flow's own, on its
nominal extraction rules; sign-off times the slow corner on maximum RC.

E1 changed 374 cells and routed 1,752 nets again to no violation, but its antenna repair
(69 nets) stopped the router: the incremental global route had ended with congestion, and
its guides were refused (DRT-0352, input route guides are congested). The antenna repair
now allows congestion.

E2 ran through, in 58 minutes of which the router took 40 (four calls, each with 7.5
minutes of pin access, for the repair and three antenna rounds of 64, 10 and 1 nets):

.. list-table::
   :header-rows: 1

   * - Slow corner
     - Before (S2 as routed)
     - After E2
   * - Setup WNS / TNS
     - -1.75 / -409 ns
     - -3.11 / -243 ns
   * - Setup endpoints missing
     - 802
     - 448
   * - Slew / capacitance / fanout violations
     - 162 / 199 / 58
     - 122 / 123 / 19
   * - Hold WNS (fast corner)
     - +0.03 ns
     - +0.09 ns
   * - Cells added / resized
     -
     - 369 (190 buffers, 174 hold delay cells) / 456

The worst path got worse: the repair split a row-slot select with a new ``sg13g2_buf_1``
(``fanout15877``), which once routed drives 0.60 pF at 3.8 ns of slew. No estimate had
been made in the repair session, so the resizer sized its new nets on wire-load models
(EST-0027). The stage now makes placement estimates before it reads the SPEF, so that only
the nets it adds are estimated. E3 is that run.

Sign-off on E2's final database (``signoff run signoff/tbd.toml -D variant=eco -j 8`` in a
checkout of b2b7309, 25 minutes) shows the ECO's database whole and legal: LVS, antennas,
routing and the grid pass (drop 0.90%), and DRC has S2's 1,040 seam markers and nothing
new. Against S2:

.. list-table::
   :header-rows: 1

   * - Sign-off, slow corner
     - S2
     - E2
   * - func setup WNS / TNS
     - -2.51 / -1,067 ns
     - -4.03 / -703 ns
   * - Endpoints missing
     - 1,460
     - 1,200
   * - Slew / capacitance pins over
     - 339 / 370
     - 207 / 291
   * - SRAM ``A_DIN`` slew pins over at typical
     - 6
     - 15
   * - shift hold at ``scan_in[1]``
     - -0.95 ns
     - -0.91 ns

The worst slew is now at antenna diodes on the new buffers' nets (4.5 ns), and the worst
capacitance at ``fanout15877`` (676 fF).

E3, with the new nets estimated from placement, added 399 cells (202 buffers from
repair_design, 26 from repair_timing, 175 hold delay cells), resized 438, removed 22 and
routed 1,746 nets again; two antenna rounds followed. No EST-0027 warning remained. On the
flow's extraction:

.. list-table::
   :header-rows: 1

   * - Slow corner, flow's extraction
     - S2 as routed
     - E2
     - E3
   * - Setup WNS / TNS
     - -1.75 / -409 ns
     - -3.11 / -243 ns
     - -1.44 / -55 ns
   * - Setup endpoints missing
     - 802
     - 448
     - 158
   * - Slew / capacitance / fanout violations
     - 162 / 199 / 58
     - 122 / 123 / 19
     - 23 / 89 / 22
   * - Hold WNS (fast corner)
     - +0.03 ns
     - +0.09 ns
     - +0.09 ns

The repair reached -0.37 ns on its own estimates and the routed result is -1.44 ns; where
that gap comes from has not been traced. Sign-off on E3's final database (``-j 14``, 25
minutes) ends as S2 and E2 did, with 24 checks passing (LVS, antennas, routing, grid, drop
0.90%), but func setup is -2.17 ns at the slow corner (S2 -2.51, E2 -4.03), slew is over on
105 pins (S2 339) and capacitance on 229 (S2 370). DRC keeps the 1,040 seam markers, and
the shift-mode scan-port hold (-0.91 ns) is unchanged, since E3 repairs the functional mode
only.

Sign-off from a clean checkout: run S1
======================================

``make signoff`` ran whole in a fresh clone of the repository at commit df1b56c (RTL
df9829e, the flow of run F4 as committed), with ``build/`` empty, 8 threads and an empty
``HOME``: synthesis to GDS (``make final``), the hand-off views (``make views``), then
``make signoff-checks``. It took 6 h 35 min: synthesis to global route 78 minutes, detailed
routing with its two antenna rounds 3 h 52 min (to no router violation; 145 and then 13
antenna violations repaired), the final report 15 minutes, the views 13 minutes and
``signoff run signoff/tbd.toml`` (every group, ``-j 8``) 57 minutes. The flow's final report
repeats run F4's to the last figure (WNS -9.01 ns, TNS -4,089.90 ns, 1,350 slew, 231 fanout
and 399 capacitance violations, clk_core setup skew 3.54 ns), and sign-off's 23 recorded
figures are within 2% of ``runs/signoff.csv`` (the record check passes).

Verdict::

    SIGNOFF FAIL tbd (not signed off): 24 passed; failed: lvs; open: ir, drc, slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults

    signoff-run FAIL, scan-shift PASS, clock-trees FAIL, current-density FAIL, grid-taps PASS,
    floorplan-final PASS, four-state PASS: 4 passed, 3 failed

The failed check is LVS, and it failed on the tool: magic exited with -11 (a segmentation
fault) while extracting the layout, so no comparison ran. Run F4's layout, which this run
repeats, passed LVS. It now stands in ``signoff/pending`` as a ``tool:`` row; no project
check stands in for it yet. Every other miss is the same as F4's, with the same figures
(below): slack (setup -10.67 ns slow, hold -2.36 ns), clocks (slew 2,893 ps), electrical
(1,534 slew, 522 capacitance, 71 fanout), ir (2.33% and 2.39%), drc (NBL.c 32, NBL.d 32 and
NW.b1 1,056 markers between the macro columns), and the project's clock-tree (26 SRAM clocks up
to 0.51 ns late) and current-density (Metal5 72.2%) checks.

LVS ran again on S1's layout with signoff 1.6d (``signoff run signoff/tbd.toml --only lvs
-j 2`` in a checkout whose ``build/`` holds S1's results, with an output folder of its own).
It passed in 28 minutes, with the SRAM macros as the kit's black boxes::

    PASS  lvs          10 of 10 items passed, 1685 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: nothing fails under the pending row tbd:lvs in signoff 1.6d: remove the row if its fault is mended

The ``tool:`` row for LVS has been removed from ``signoff/pending``, and no project check
stands in for LVS.

The flow has changed since df1b56c (runs F5 to F8 in ``routing.rst``: a clock trunk with
a tree in each channel, fanout trees split by channel, the macro columns 5 um apart, the
grid of the specification, the load bus at the metric channels' mouths, and repair on
global-route parasitics); those changes are not yet routed to a final database or signed
off.

First sign-off of a routed database: run F4
===========================================

``make signoff-checks FLOW_VARIANT=f4 SIGNOFF_FLAGS=--record`` ran on run F4's final
database and GDS (RTL df9829e, flow as of 5646ae0), after ``make views``. It is the
sign-off half of ``make signoff``: the flow half was F4's own ``make final``, not a
rebuild from a clean checkout. ``signoff run signoff/tbd.toml`` (every group, 8 cores)
took 21 minutes and wrote ``runs/signoff.csv``.

Its verdict was ``SIGNOFF FAIL``, but every failed check failed only on its stale row in
``signoff/pending`` ("nothing fails under the pending row: remove the row"), so those
checks pass on F4. The rows were then rewritten to the five checks that miss, and
``make signoff-run FLOW_VARIANT=f4 SIGNOFF_OUT=build/signoff/tbd2`` repeated the run with
the record compared, in 20 minutes::

    SIGNOFF OPEN tbd (not signed off): 25 passed; open: ir, drc, slack, clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults

Checks
------

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, bench, coverage, mutants (29 of 30, 20 of 20), size, gatesim, equiv,
       rtl, structure, crossings, placement, macros, grid, routing (no router violation),
       antenna, power, lvs, corners, parasitics, sdc, constrained, exceptions, goals,
       record (second run, all 23 figures within 2% of ``runs/signoff.csv``)
   * - miss (pending)
     - slack, clocks, electrical, ir, drc
   * - not applicable
     - frozen, rebuilt, levels, faults

Misses, from ``build/signoff/tbd/report.json``:

- slack: setup -10.67 ns at the slow corner (4,525 of 47,988 endpoints), -3.08 ns typical,
  +1.16 ns fast; hold -2.36 ns (typical), -2.25 ns (slow), -2.15 ns (fast) at SRAM enable
  and address inputs of metric bank 1; recovery -0.37 ns and removal -0.27 ns at metric
  bank 1 read-data registers; pulse width -1.32 ns there. Shift mode: setup -0.19 ns slow.
- clocks: slew 2,893 ps (limit 150) at 18 read-data registers of metric bank 1.
- electrical: 1,534 pins over the slew limit, 522 over capacitance, 71 over fanout
  (``load_slew`` buffers of 29 loads).
- ir: 2.33% on VDD and 2.39% on VSS (28.7 mV, limit 1.6%).
- drc: NBL.c 32, NBL.d 32 and NW.b1 1,056 markers, all along x = 800 um, where the two
  macro columns stand 0.3 um apart.

The timing misses share one cause: the tree builder and the placement repair judge
straight-line wires, and the routes go round the macro rows. Clock arrival at the
registers spreads from 3.10 to 6.68 ns at the slow corner (own clock report below), and
the metric bank select and the load buffers, buffered on estimates, see 3 to 10 ns slews
once routed. F4 ran no repair on global-route parasitics.

Power and grid
--------------

The workload run on the final netlist (17.06 us of the bench's ``workload`` test at
8.333 ns) gives 281.8 mW: 188.6 internal, 93.2 switching, 0.04 leakage; 75.2 mW in the
clock network, 51.0 mW in the macros. The grid that carries it:

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
   * - Metal1
     - rails of 0.44 um on every row, joined to TopMetal1 by via stacks two cuts wide
   * - Metal5
     - over the macros only, 2.0 um at 15 um pitch, crossing the macros' Metal4 supply pins
   * - TopMetal1
     - vertical VDD/VSS pairs, 10 um wide and 20 um apart, at 139 um pitch (one twenty-fifth
       of the die width), doubled over the line buffer and lanes
   * - TopMetal2
     - horizontal pairs, 10 um wide and 20 um apart, at 130 um pitch
   * - Taps
     - ten on TopMetal2, VDD, VSS, VDD, VSS, VDD on the north edge and VSS, VDD, VSS, VDD,
       VSS on the south edge, at odd tenths of the width, the only supply pins

Static drop at that power, fed at the ten taps: 2.33% (VDD) and 2.39% (VSS), worst at a
clock-trunk buffer in the central channel (724.6, 1176.1) um, against 1.6%. At 1.25 times
the power, the project's current-density check finds the Metal5 macro straps at 72.2% of
the LEF's DC limit (70% allowed), 2 um wide into a bottom-row macro's supply pin, and the
Metal1 rails at 68.8%. The grid is therefore not yet sized for the peak: the macro straps
need about 3 um, and the centre of the field a shorter path to the taps.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on F4
   * - scan shift (``scripts/check_scan_shift.py``, final netlist)
     - pass: ten chains shift a 1,888-bit pattern through in their listed lengths
   * - clock trees (``scripts/clock_report.tcl``, signoff's parasitics)
     - fail: 26 SRAM clock pins after their earliest read-data register, up to 0.51 ns;
       clk_core 3.10 to 6.68 ns (skew 3.59) slow, 1.42 to 3.67 ns (skew 2.25) fast;
       clk_smp skew 0.60 ns, clk_reg 0.02 ns
   * - current density (``scripts/check_em.py``)
     - fail: Metal5 72.2% of the limit
   * - taps and grid layers (``scripts/check_grid.py``)
     - pass: ten taps on TopMetal2 as specified, grid on Metal1, Metal5, TopMetal1, TopMetal2
   * - floorplan targets (``scripts/check_floorplan.tcl``)
     - pass, after its wire walk was rewritten for routed wires (the first try stopped on
       a method that routed databases lack): utilization, outline, keep-outs, pin edges,
       macro orientation, taps, ten chains, no signal above Metal5
   * - four-state simulation (``scripts/four_state_sim.py``)
     - pass
   * - hand-off views (``make views``, ``scripts/check_views.py``)
     - pass: LEF and Liberty at slow, typical and fast agree with the 557 ports, outline
       3,478.08 x 2,328.72 um
