Power levers
============

Release 1.0 draws 223.7 mW on the workload at the slow corner, and about 27,000 of its
108,033 placed cells are buffers and inverters. We tried two levers on its flow, each judged
at global route after the tree and its repair, against the base variant of release 1.0's own
``make signoff`` run of the same commit (166112a, 14 threads):

- placement over the whole logic field (run L1), to bring down the field's global-route
  usage and the detours and repair buffers that were thought to come from it;
- removal of repair buffers that no path needs and downsizing of cells with slack, after the
  last repair on global-route parasitics (``flow/recover_power.tcl`` of commit 1fa8e97, runs
  L1 and L2).

L1 ran to the tree on 8 threads and its global route on 4. L2 is the global-route stage alone
on release 1.0's ``4_cts.odb``, on 4 threads. That stage gave the same repair lines at 4
threads as at 8 (L1) and as release 1.0's at 14 (L2), so the thread count does not enter the
comparison there. Power here is OpenSTA's vectorless estimate (default activities, wires
estimated from placement, slow corner), not the workload: it ranks the runs and is not
comparable with the 223.7 mW of sign-off.

Run L1: placement over the whole field
--------------------------------------

Cause
~~~~~

Global placement places each region, and the cells outside all regions, on its own, each to
the one target ``PLACE_DENSITY``, and stops once no bin is over it. The cells then sit where
their nets pull them, towards the macro field on the west and the traceback at the mouths of
the backpointer channels, and whatever the target leaves over stays empty at the far side.
The placer's closing lines for release 1.0 (``3_3_place_gp.log``) give the fill::

    [INFO GPL-1016] Region 'window' placement finished at iteration 750
    [INFO GPL-1004] Minimum Feasible Density        0.4300 (cell_area / free_area)
    [INFO GPL-1001] Global placement finished at iteration 711
    [INFO GPL-1004] Minimum Feasible Density        0.3400 (cell_area / free_area)

At 0.55 the line buffer and lanes fill 78% of the window region and the cells outside the
regions 62% of their area, so about a quarter of each stays empty: the window's east 400 um
and the north-east corner. Every cell starts at the die's centre
(``-force_center_initial_place``), 140 um east of the macro field, and the spreading stops
before it reaches the east edge. The regions' boxes were not the cause, since the window's box
already reached to 20 um short of the east sample register.

Fix
~~~

L1 took these changes (978166d):

- ``PLACE_DENSITY`` 0.43, just above what the field needs.
- The small regions (east sample register, traceback) are sized at 85% of the target instead
  of 0.60 and 0.45, so that no region is fuller than the rest.
- The window region runs to the east edge, round the east sample register (three boxes), and
  must stay within 90% of the target; the cells outside the regions then fill their area to
  39% instead of 33%.

The placer then ends at 0.39 (window), 0.40 (outside the regions) and 0.41 (traceback), and
the field fills to the east edge. Cell area in 100 um columns of the logic field after global
placement, south and north of the lower backpointer channel (``3_3_place_gp.odb``)::

    x (um)      release 1.0          L1
               south  north     south  north
    1699        47%    43%       36%    37%
    2199        50%    53%       42%    43%
    2699        50%    45%       41%    41%
    2999         5%    25%       38%    39%
    3199         1%    11%       38%    37%
    3299        11%    12%       32%    34%

341 of the field's 1,748 bins of 50 um held no cell in release 1.0, and 75 in L1. The
placer spreads the window's own cells over the bounding box of its three boxes, so 402 cells
land on the east sample register's region and are legalized round it.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage and figure
     - Release 1.0
     - L1
   * - Placement: HPWL after legalization
     - 8.26 m
     - 9.10 m
   * - Placement repair: buffers (fanout, long wire, slew)
     - 13,164 (10,069, 2,037, 1,054)
     - 13,599 (10,135, 2,218, 1,246)
   * - Tree: clock buffers and balancing loads
     - 5,304 and 1,030
     - 5,878 and 1,374
   * - Tree repair: setup before and after, endpoints left
     - -4.50 to +0.001 ns, 0
     - -5.32 to -1.22 ns, 28
   * - Tree repair: hold buffers
     - 1,578
     - 1,895
   * - Global route before repair: wire length, Metal2 / Metal3 usage
     - 13.02 m, 48.0% / 46.8%
     - 13.99 m, 54.3% / 53.9%
   * - Global-route repair, both rounds: design, setup and hold buffers
     - 636, 131, 117
     - 607, 97, 216
   * - After the second repair: setup WNS, TNS, endpoints
     - -0.310 ns, -1.8 ns, 16
     - -0.719 ns, -11.6 ns, 54
   * - After the second repair: hold WNS
     - +0.100 ns
     - +0.100 ns
   * - Logic-field tiles with cells: mean usage of the fullest layer
     - 81.0%
     - 79.4%
   * - Logic-field tiles with cells: at 100% (Metal2 / Metal3 at 90% or more)
     - 38.4% (33.6% / 18.1%)
     - 32.3% (28.3% / 15.0%)
   * - Power estimate after the tree
     - 336.4 mW
     - 358.8 mW (clock 63.2 against 57.8)

The release figures are from its run's logs and reports (``3_4_place_resized.log``,
``4_1_cts.log``, ``5_1_grt.log``, ``5_global_route_second_repair.rpt``), L1's timing from
its own before the recovery step below. The usage is from ``flow/congestion_map.tcl`` on each
``5_1_grt.odb`` (L1's after the recovery), over the tiles east of the macro field with at
least 25% on their fullest layer.

.. image:: l1-placed.png
   :alt: Run L1's placed database, the logic field filled to the east edge

.. image:: l1-congestion.png
   :alt: Run L1's global-route usage per tile, from 0 to 100%

``l1-placed.png`` is L1's ``3_place.odb`` drawn by ``make layout-image``, and
``l1-congestion.png`` its global route drawn by ``flow/congestion_map.tcl`` and
``flow/congestion_map.py``; release 1.0's are ``s9-final.png`` and ``s6-congestion.png``.

What it shows
~~~~~~~~~~~~~

The placement target is met, and nothing else is. Spreading made every net in the field longer
(HPWL +10%, global-route wire +7.4%), the tree larger (574 more clock buffers, clock power up
9%) and the timing worse: the tree's repair left the line buffer's clock-gate enables 1.2 ns
short, because the gates stand at the middle of their slot's registers, now about 1.2 mm from
the enable logic at the field's west edge (0.86 mm in release 1.0), and a ``nor4_1`` drove
0.26 pF at 6.5 ns of slew into one of them, and global route ended 0.41 ns worse than release
1.0 with 54 endpoints failing.

The field's usage hardly fell. In the tiles that hold cells the fullest layer averages 80%
either way, and a third of them stay at 100% (38% and 32%). That is Metal2, which keeps 65% of
its tracks for pin access, under the cells themselves, wherever they stand. The detours were
not what made the repair buffers either: placement repair inserts 13,164 of them before any
route exists, 10,069 for the kit's fanout limit of 8 alone, and the two repair rounds on
global-route parasitics add about 600 in either run. So spreading is not a power lever for
this block, and the 0.55 target and release 1.0's regions stay in the flow (edcc03e).

Recovery after the last repair: runs L1 and L2
----------------------------------------------

The step ran at the end of ``flow/post_global_route.tcl``, after the second repair round and
before the detailed router. It worked in two passes, each inside an incremental global-route
session:

- A repair buffer (not a clock buffer, port buffer or one of the flow's own ``fanout_`` trees)
  was removed where its driver could take its loads within the fanout limit of 8 and both
  had 0.3 ns of setup slack and the buffer's output 0.6 ns of hold slack. A removal was
  undone (the buffer put back with its cell, place and loads) where the driver was then left
  with less than 0.1 ns of setup slack, a load over 1.0 ns of slew, or a load's hold slack
  under the flow's margin of 0.1 ns.
- Every other gate or buffer with 0.3 ns of setup slack went down one drive strength, and
  went back where an output then had less than 0.1 ns of slack or a load over 1.0 ns of
  slew. The 0.1 ns is the ECO stage's setup margin (0.05 ns) and as much again.

``repair_timing -recover_power`` was not used: its acceptance test lets the worst slack fall
to half of what it was, and it ignores ``-setup_margin``. The step's lines in L2, on release
1.0's tree::

    RECOVER before: setup WNS -0.354 ns, hold WNS 0.100 ns, 10 slew and 0 capacitance violations
    [INFO RSZ-0026] Removed 2447 buffers.
    RECOVER buffers: 2443 removed, 1490 put back; setup WNS -0.354 ns, hold WNS 0.100 ns, 167 slew and 0 capacitance violations
    RECOVER round 1: 8776 cells downsized, 1099 put back
    RECOVER round 4: 7668 cells downsized, 0 put back
    RECOVER after: 7668 cells downsized, setup WNS -0.354 ns, hold WNS 0.098 ns, 210 slew and 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - After global route
     - Release 1.0
     - L2 (release 1.0 and the recovery)
     - L1 (whole field and the recovery)
   * - Placed cells (fill and taps aside)
     - 107,523
     - 106,570
     - not counted
   * - Buffers: fanout, long wire, slew
     - 10,067, 2,503, 1,149
     - 9,477, 2,238, 1,051
     - 990 fewer in all
   * - Cells one drive strength down
     - none
     - 7,668 (5,073 ``buf_4`` to ``buf_2``, 1,717 ``buf_8`` to ``buf_4``)
     - 7,960
   * - Setup WNS, TNS, endpoints (``5_global_route_second_repair.rpt``)
     - -0.35 ns, -2.50 ns, 19
     - -0.35 ns, -2.50 ns, 19
     - -0.72 ns, -11.88 ns, 56
   * - Hold misses
     - 0
     - 0
     - 0
   * - Slew and capacitance misses at the library's limits
     - 10 and 0
     - 210 and 0
     - 155 and 20
   * - Power estimate
     - 340.9 mW
     - 335.7 mW
     - 357.1 mW

Setup and hold held, and the estimate fell by 5.2 mW (1.5%), nearly all of it in the
combinational group. But the step broke the electrical limits that release 1.0 meets: it
judged a change by the slew at the loads of the changed cell against one threshold, and the
SRAM macros' inputs allow only 0.6 ns, while the output ports' buffers drive the SDC's load,
which no load pin shows. Read on placement estimates, all 37 of L2's misses are ``A_DIN`` and
``A_BM`` pins of the macros over 0.6 ns; L1's are the same, and 20 ``output*`` buffers,
downsized to ``sg13g2_buf_1``, over 0.3 pF. The ECO stage would have repaired them, taking
back part of what was gained, so the step is not in the flow (09bfb1c). The next attempt
should leave the nets that reach a macro or a port alone and test each pin against its own
limit.

Not run or not checked
----------------------

- Neither run went to detailed routing, extraction, the ECO stage or sign-off, so there is no
  workload power for either, and no sign-off figure moved. The estimates above use OpenSTA's
  default activities on wires estimated from placement.
- L1's first global route (8 threads) stopped its recovery on an error (STA-0116: the buffer
  put back was named by its cell, which both corners' libraries hold) after 2,561 buffers had
  been removed and none put back. The stage was run again with the fix on 4 threads, and it
  repeated every repair line of the first to the digit; the L1 figures above are from the
  second.
- A trial of the recovery with the macro and port test, on release 1.0's global route read
  into a session of its own, stopped in ``insert_buffer`` (signal 8 in the detailed placer,
  which that session had not set up) and gave nothing.
- The usage figures count tiles, not routed detours; the detailed router was not run on L1,
  so whether its run time or via count changed is not known.
- The clock gating that is being added to the RTL was not in these runs.
