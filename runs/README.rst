Run records
===========

Runs P1 to P9 are flow runs of ``tbd`` to placement, read at the slow corner with ideal
clocks and wires estimated from placement by ``make report-placed`` (P7 to P9 by
``make place-repair``); their hold is the fast corner's estimate before any hold repair.
Runs F1, F3 to F10, L1, L2 and K3 are flow runs towards ``make final``; their timing is given after the repair
that follows the clock tree (propagated clocks, placement estimates) and, where reached,
on global-route parasitics. Overflow is the global router's final count. The RTL commit is the RTL
that the run synthesized; the flow settings of each run are given in the record. Cells and area are from
synthesis (``synth_stat.txt``, standard cells and macros together).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells / area (mm2)
   * - P1
     - 1a6f63c
     - detailed placement
     - -9.53
     - -12,151
     - -0.02
     - not run
     - not run
     - 149,407 / 4.51
   * - P2
     - 1a6ab8a
     - detailed placement
     - -7.43
     - -10,050
     - -0.02
     - not run
     - not run
     - 149,308 / 4.71
   * - P3
     - 3e0d52e
     - detailed placement
     - -7.32
     - -3,031
     - -0.09
     - not run
     - not run
     - 87,665 / 4.28
   * - P4
     - d786fb3
     - detailed placement
     - -4.28
     - -1,811
     - +0.14
     - not run
     - not run
     - 87,665 / 4.28
   * - P5
     - 2a374db
     - detailed placement
     - -7.60
     - -2,405
     - +0.03
     - not run
     - not run
     - 79,170 / 4.11
   * - P6
     - 5908411
     - detailed placement
     - -5.34
     - -1,430
     - -0.06
     - not run
     - not run
     - 79,184 / 4.11
   * - P7
     - 5908411
     - placement timing repair on P6
     - -0.84
     - -24.7
     - +0.05
     - not run
     - not run
     - 79,184 / 4.11 (776 cells resized, 202 buffers added)
   * - P8
     - 44c8f72
     - detailed placement, then timing repair
     - -3.33, then -0.91
     - -1,469, then -25.8
     - +0.03
     - not run
     - not run
     - about 79,200 / 4.11
   * - P9
     - 166f79c
     - detailed placement, then timing repair
     - -4.32, then -0.04
     - -1,725, then -0.16
     - +0.04
     - not run
     - not run
     - 81,227 / 4.13
   * - P10
     - df9829e
     - F4's detailed placement, then timing repair
     - -4.20, then -0.07
     - -904, then -0.26
     - +0.03
     - not run
     - not run
     - 80,863 / 4.12
   * - F1
     - 166f79c
     - global route, stopped (not converging)
     - -0.24 after the tree
     - not read
     - +0.10 after the tree
     - 16,220 to 20,000 tiles (rounds 5 to 25)
     - not run
     - 81,227 / 4.13
   * - F3
     - df9829e
     - global route and its repair, stopped in hold repair
     - -0.06 after the tree, -0.84 on global route
     - -28.6 on global route
     - +0.10 after the tree, -2.18 on global route
     - 8 (30 rounds), then 0 (33 rounds)
     - not run
     - 80,863 / 4.12
   * - F4
     - df9829e
     - see ``routing.rst``
     - -0.34 after the tree, -6.08 on global route
     - -2,926 on global route
     - +0.10 after the tree, -2.53 on global route
     - 0 (26 rounds)
     - see ``routing.rst``
     - 80,863 / 4.12
   * - F5
     - df9829e
     - detailed route started, stopped unfinished
     - -0.37 after the tree, -3.07 on global route
     - -780 on global route
     - +0.10 after the tree, -0.10 on global route
     - 0 (25 rounds)
     - not run
     - 80,863 / 4.12
   * - S1
     - df9829e
     - ``make signoff`` from a clean checkout at df1b56c (``signoff.rst``)
     - -10.67 at sign-off (flow's report -9.01)
     - -4,090 (flow's report)
     - -2.36 at sign-off
     - 0 (26 rounds)
     - 0 router violations; sign-off DRC as F4
     - 80,863 / 4.12
   * - F6
     - df9829e
     - the tree and its repair
     - -0.33 after the tree
     - -21.3 after the tree
     - +0.10 after the tree
     - not run
     - not run
     - 80,863 / 4.12

   * - F7
     - 0f80545
     - global route, without repair there (``routing.rst``)
     - -0.165 after the tree, -3.32 on global route
     - -3.0 after the tree, -829 on global route
     - +0.10 after the tree
     - 0
     - not run
     - 80,908 / 4.12
   * - f7r
     - 0f80545
     - F7's tree, global route with repair on its parasitics
     - -0.92 on global route
     - -20.5 on global route
     - 0 misses on global route
     - 0
     - not run
     - 80,908 / 4.12
   * - F8
     - 0f80545
     - global route with two repair rounds; detailed route to no violation (44 rounds, 2 h 13 min), antenna rerun unfinished
     - +0.003 after the tree, -0.16 on global route
     - 0.0 after the tree, -0.22 on global route
     - +0.10 after the tree, 0 misses on global route
     - 0
     - not run
     - 80,908 / 4.12
   * - S2
     - 0f80545
     - ``make signoff`` from a clean checkout at b2b7309, the flow of F8 (``signoff.rst``)
     - -2.51 at sign-off (flow's extraction -1.75, global route -0.16)
     - -1,067 at sign-off
     - +0.02 func, -0.95 shift (scan port) at sign-off
     - 0
     - 0 router violations; sign-off DRC 1,040 NW.b1 at the tile seams
     - 80,892 / 4.12
   * - S3
     - 897538c
     - ``make signoff`` from a clean checkout at efe2ee7 to the tree, then at 44735d8 from global route, with the ECO stage (``signoff.rst``)
     - -2.49 at sign-off (ECO's extraction -2.04 before, -1.84 after; global route -0.42)
     - -378.6 at sign-off
     - func and shift met at sign-off
     - 0
     - 0 router violations; sign-off DRC passes
     - 81,019 / 4.13
   * - R2
     - e8d5e1f
     - to global route with two repair rounds, 4 threads beside S3 (row-slot copies; not routed further)
     - -3.10 after the tree (S3 -4.40), -0.32 on global route (S3 -0.42)
     - -964 after the tree (S3 -1,180), -3.58 on global route (S3 -4.25)
     - not read
     - 0
     - not run
     - 81,420 / 4.13
   * - S4
     - e8d5e1f
     - ``make signoff`` at 216cc10 on R2's stages to global route; stopped in detailed route after 2 h 45 min with 2 violations (``signoff.rst``)
     - -0.32 on global route (R2)
     - -3.58 on global route (R2)
     - not read
     - 0
     - 2 router violations at the stop
     - 81,420 / 4.13
   * - R4
     - e8d5e1f
     - placement to global route with the fitted wire estimates (``flow/layer_rc.tcl``) on R2's floorplan, 4 threads (``signoff.rst``)
     - -0.70 after the tree, -1.27 on global route (R2's database on the same estimates -2.88)
     - -83.4 after the tree, -53.0 on global route (R2's -1,238)
     - +0.10 after the tree and on global route
     - 0
     - not run
     - 81,420 / 4.13 (108,638 placed)
   * - S5
     - e8d5e1f
     - ``make signoff`` at 83dcb3e on R4's stages to global route, stopped after detailed route; the base variant finished and signed off without the ECO (``signoff.rst``)
     - -1.18 at sign-off (flow's extraction -0.76)
     - -54.8 at sign-off
     - +0.04 at sign-off
     - 0
     - 6 router violations at one spot; sign-off 1 Metal2 spacing, 1 M2.b
     - 81,404 / 4.13 (108,925 placed)
   * - S5e
     - e8d5e1f
     - the ECO stage of 3c1e367 (with the pre-route repair margins) on S5's base route; not signed off (``signoff.rst``)
     - -2.00 after the ECO on sign-off's extraction (-1.18 before; repair's estimate -0.06)
     - -144.4 after the ECO
     - +0.08 fast after the ECO
     - 0
     - 0 router violations, 3 antenna nets after 3 rounds
     - 81,404 / 4.13 (770 cells added by the ECO)
   * - S6
     - e8d5e1f
     - ``make signoff`` in a clean clone of 8f9bccb (repair margins, ABC's buffers removed, no clock-tree spacing rule), with fc5166d's ECO stage taken in during detailed routing; 4 h 1 min (``signoff.rst``)
     - -0.146 at sign-off (ECO's extraction -0.217 before; global route -0.169)
     - -1.99 at sign-off
     - +0.023 at sign-off
     - 0
     - 0 router violations; sign-off routing and DRC pass
     - 81,404 / 4.13 (108,398 placed)
   * - S8
     - e8d5e1f
     - ``make signoff`` in a clean clone of a7dcacd (read registers with their load-enable gates), to the final database in 2 h 12 min; signed off beside its views, project steps not run (``signoff.rst``)
     - +0.012 at sign-off (global route -0.310)
     - 0 at sign-off
     - -0.058 at ``smp_out`` (output hold, fast); registers met
     - 0
     - 0 router violations; sign-off routing and DRC pass
     - 81,404 / 4.13 (107,807 placed)
   * - S9
     - e8d5e1f
     - ``make signoff`` in a clean clone of cf5dd52, taken to 896049b's ECO stage (two rounds, port budgets from the routed tree) before each round; views and project steps of ``eco2`` (``signoff.rst``)
     - +0.037 at sign-off (global route -0.310)
     - 0 at sign-off
     - +0.043 (fast); all modes and corners met
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass; SIGNOFF PASS
     - 81,404 / 4.13 (108,033 placed)
   * - S10
     - e8d5e1f
     - ``make signoff`` in a clean clone of ``v1.0`` (ed5fd01), one invocation left alone on a new machine, 5 h 48 min on 14 threads (over the 5 hours allowed); release run on its final database (``signoff.rst``)
     - +0.037 at sign-off (global route -0.310)
     - 0 at sign-off
     - +0.043 (fast); all modes and corners met
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass; SIGNOFF PASS
     - 81,404 / 4.13 (108,033 placed)
   * - S11
     - e8d5e1f
     - ``make signoff`` in a clean clone of 0f960d1 (views and steps in three lanes, the first ECO round's finish beside the second), one invocation left alone, 3 h 56 min on 14 threads, within the 5 hours allowed (``signoff.rst``)
     - +0.037 at sign-off (global route -0.310)
     - 0 at sign-off
     - +0.043 (fast); all modes and corners met
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass; SIGNOFF PASS
     - 81,404 / 4.13 (108,033 placed)
   * - S14
     - 41a4c52
     - ``make signoff`` in a clean clone of ad5ca6a (release 1.0's flow with the four defect repairs), fast-forwarded to 0f9bd00 in global route and 176717a in detailed route, 5 h 11 min on 14 threads beside other work (``signoff.rst``)
     - -0.013 at sign-off (3 endpoints, traceback step path)
     - -0.019 at sign-off
     - +0.046 (fast); all other modes and corners met
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass; SIGNOFF FAIL (slack, record)
     - 83,276 / 4.16 (synthesis)
   * - S15
     - 41a4c52
     - ``make signoff`` in a clean clone of f318111, fast-forwarded to 795f890 and 54a144d (the ECO's clock buffers at ``read_doppler_late``, the third round when the second misses), 5 h 34 min on 14 threads beside trials and a second sign-off; its sign-off step was killed (out of memory), S15b ran it again on the final database (``signoff.rst``, ``eco-skew.rst``)
     - +0.065 at sign-off's reports
     - 0
     - +0.049 (fast); all modes and corners met
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass (S15b)
     - 83,276 / 4.16 (synthesis)
   * - S16
     - 41a4c52
     - ``make signoff`` in a clean clone of d0bb2f0, fast-forwarded in global route to df56463 and e3fdd37 (a second ECO round that changes nothing keeps the first's database; the record's excepted endpoints), 5 h 10 min on 14 threads (``signoff.rst``)
     - +0.065 at sign-off
     - 0
     - +0.045 (fast); all modes and corners met
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass; SIGNOFF PASS, 12 of 12 project steps
     - 83,260 / 4.16 (synthesis; 110,232 placed)
   * - S17
     - 41a4c52
     - clean clone of 6cfb181 to the clock trees, then ``make signoff`` from global route at 276b9b7 (the macro diodes); not finished when its session ended, in its ECO rounds (``signoff.rst``)
     - -0.232 after ECO round 1 (-0.621 on the routed base extraction)
     - -0.579 after ECO round 1
     - +0.042 (fast) after ECO round 1
     - 0 overflow
     - 0 router violations and 0 antenna nets (``check_antennas``) on the base route; strict antenna check on it: 7 gates at 200.2 to 200.3, none at a macro (picture ``s17-base-route.png``)
     - 83,260 / 4.16 (synthesis)
   * - S18
     - 41a4c52
     - ``make signoff`` at 25e9771 in S17's clone and build folder (the route stages up to date, so from the ECO stage; the ECO's buffers after weak gates on long wires), 3 h 55 min; its sign-off step failed on the record's excepted endpoints alone; S18b, ``signoff run`` on the same database against the renewed record (``signoff.rst``)
     - +0.070 at sign-off
     - 0
     - +0.042 (fast); all modes and corners met
     - 0 overflow (S17's route)
     - 0 router violations; sign-off routing, DRC and LVS pass; strict antenna check passes: no gate at a macro flagged, 7 gates at 200.2 to 200.3 stand within 220; SIGNOFF PASS, 29 passed, 12 of 13 project steps (picture ``s18-final.png``)
     - 83,260 / 4.16 (synthesis)
   * - S13
     - e8d5e1f
     - ``make signoff`` in a clean clone of 166112a (release 1.0) on a new machine shared with the power work, 5 h 04 min on 14 threads (``signoff.rst``)
     - +0.037 at sign-off
     - 0 at sign-off
     - +0.043 (fast); all modes and corners met
     - 0
     - 0 router violations; sign-off routing, DRC and LVS pass; SIGNOFF PASS
     - 81,404 / 4.13 (108,033 placed)
   * - F9
     - 0f80545
     - global route with two repair rounds, target density 0.46 (not taken)
     - -0.44 on global route
     - -1.82 on global route
     - 0 misses on global route
     - 0
     - not run
     - 80,908 / 4.12

   * - F10
     - 72a5f1c
     - global route with fitted wire estimates (option, not taken); stopped in repair
     - -1.13 after the tree, -4.89 during global-route repair
     - -216 after the tree
     - +0.10 after the tree
     - 0
     - not run
     - 81,019 / 4.13
   * - L1
     - e8d5e1f
     - global route with two repair rounds and the recovery step, placement density 0.43 over the whole logic field (not taken)
     - -0.72 on global route
     - -11.9 on global route
     - 0 misses on global route
     - 0
     - not run
     - 81,404 / 4.13
   * - L2
     - e8d5e1f
     - release 1.0's tree, global route with two repair rounds and the recovery step (not taken)
     - -0.35 on global route
     - -2.50 on global route
     - 0 misses on global route
     - 0
     - not run
     - 81,404 / 4.13
   * - S12
     - b0debeb
     - ``make signoff`` in a clean clone of dc7db7d (the register clock gates, with the power recovery that was later taken out), 14 threads, started 08:36 UTC; global route reached, detailed routing and the ECO rounds still running when recorded (``power.rst``)
     - -0.631 on global route
     - -23.1 on global route (endpoints)
     - 0 misses on global route
     - 0
     - not run
     - 68,172 / 4.02
   * - K3
     - b0debeb
     - S12's placed database, clock trees with buffers sized by load and a buffer every 200 um, global route with two repair rounds (``clock-power.rst``)
     - -0.751 on global route
     - -28.8 on global route (endpoints)
     - 0 misses on global route
     - 0
     - not run
     - 68,172 / 4.02

Records:

- ``first-synthesis.rst``: cell count, area and outline at the first synthesis, and the
  lane count set from them.
- ``placement-timing.rst``: runs P1 to P8, the worst path of each and the RTL and flow
  change that followed.
- ``traceback-step.rst``: run P9, the traceback step kept inside the macro field, which
  brings placed clk_core timing within its target.
- ``signoff.rst``: run S18 (the macro diodes and the ECO's wire buffers through ``make signoff`` from S17's route: setup and hold met, the strict antenna check passes, the sign-off step fails on the record's excepted endpoints alone; S18b on the same database after the record's renewal), run S17 (the macro diodes in ``make signoff``, from a clean clone; not finished in its session, with its base route's strict antenna check, and the cause of its first round's setup miss), run S16 (release 1.0.1 in one ``make signoff``: SIGNOFF PASS, 12 of 12 project steps, 5 h 10 min, with a second ECO round that keeps the first's database when it changes nothing), run S15 (release 1.0.1 with the ECO's clock buffers at ``read_doppler_late``: setup and hold met, 11 of 12 project steps passing, its sign-off step killed for want of memory and run again as S15b, 5 h 34 min), run S14 (release 1.0.1's candidate with the four defect repairs, SIGNOFF FAIL on setup by 0.013 ns on three endpoints and on the record's excepted endpoints, every other check and 11 of 12 project steps passing, 5 h 11 min), run S13 (release 1.0 again on a shared machine, 5 h 04 min, the same figures), run S11 (``make signoff`` from a clean checkout with the views and steps in lanes, 3 h 56 min, the same figures; SIGNOFF PASS, 12 project steps pass), run S10 (``make signoff`` from a clean checkout of release 1.0 in one invocation, repeating S9 to the digit; SIGNOFF PASS, every project step passes, release run), run S9 (two ECO rounds with port budgets from the routed tree; SIGNOFF PASS, every project step passes, release 1.0), run S8 (setup met; output hold at ``smp_out`` and two ECO buffers open), run S6 (repair margins, ABC's buffers removed, the smaller ECO; sign-off OPEN on setup and one capacitance pin), the ECO on S5's base route (S5e), run S5 (the row-slot RTL routed and signed off before its ECO), the drop split checked against the solver on S3's results, run S4 (stopped in routing), the ECO against sign-off's parasitics (E4 to E7), the fitted wire estimates through global route (R4), runs S3, S2 and S1, ``make signoff`` from a clean checkout (S2 with the
  wire-estimate correlation and the cells by kind), the ECO stage's first runs, and the
  first sign-off of run F4, with every check's result, the power beside the grid and the project's checks.
- ``routing.rst``: runs F1 and F3 to F10, global routing over the macro field, the channel
  regions, what global-route parasitics showed about wires and clocks that go round
  the macro rows, F5's clock trunk with a tree in each channel, F6's fanout trees split
  the same way, F7's fixed outline and repair on global-route parasitics, F8's load
  bus at the channel mouths and second repair round, F9's lower placement density and F10's fitted wire estimates.
- ``power-levers.rst``: runs L1 and L2, placement over the whole logic field and the removal
  of repair buffers and downsizing after the last repair, against release 1.0 at global
  route; neither was taken into the flow.
- ``power.rst``: release 1.0's power by kind and unit at the tree, the global route and the
  signed-off database, each unit's register load shares, run S12 with the register clock
  gates, and the levers that followed it with their verdicts.
- ``clock-power.rst``: runs K0 to K3, the clock trees' buffer sizes, against S12's tree and
  global route.
- ``eco-budgets.rst``: the ECO's port hold budgets per corner and its fanout count without
  diodes on release 1.0's route (``ecopc``), the final report without its own drop, and
  where ``clk_core``'s insertion spread comes from.
- ``views-corners.rst``: the hand-off views written from the extraction at sign-off's
  capacitance scale for each corner, on S14's base database, against the views of one
  nominal SPEF.
- ``eco-skew.rst``: trials E8 (ECO rounds at a setup margin of 0.15 ns) and E9 (one
  clock buffer before each group of the traceback's ``read_doppler_late`` registers) on
  S14's base route, the cause of S14's last setup miss and the figures that took E9 into
  the flow.
