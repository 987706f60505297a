Runs K0 to K3: clock tree buffer sizes
======================================

Release 1.0's clock network draws about a quarter of the block's power, and every buffer of
its trees below the taps was ``sg13g2_buf_16``: ``flow/clock_trunk.tcl`` gave the tree builder
no buffer list, so it took the strongest buffer everywhere, while a leaf drives at most eight
flop clock pins over a few tens of microns. We chose smaller buffers from the slow Liberty
(1.08 V, 125 C, input slew 0.1 ns) and tried them on the candidate RTL with its 118 clock
gates.

.. list-table::
   :header-rows: 1

   * - Buffer
     - Input (fF)
     - Slew at 40 fF (ns)
     - Slew at 90 fF (ns)
     - Energy an edge at 40 fF (pJ)
   * - ``sg13g2_buf_2``
     - 2.45
     - 0.141
     - 0.295
     - 0.0080
   * - ``sg13g2_buf_4``
     - 3.46
     - 0.088
     - 0.160
     - 0.0144
   * - ``sg13g2_buf_8``
     - 8.00
     - 0.054
     - 0.091
     - 0.0285
   * - ``sg13g2_buf_16``
     - 15.92
     - 0.040
     - 0.058
     - 0.0560

A leaf carries about 40 fF (eight flop clock pins of 2.75 fF and its cluster's wire), where
``sg13g2_buf_4`` has margin to the 0.15 ns limit and ``sg13g2_buf_2`` has not. A tree buffer at a
branch point drives two branches and their buffers, about 90 fF with branches of 200 um,
which ``sg13g2_buf_8`` takes in 0.09 ns. The root of each tree is ``sg13g2_buf_8`` too, so a
clock gate (``sg13g2_slgcp_1``) drives 8 fF instead of 16. The trunks and taps stay
``sg13g2_buf_16``.

How the runs were made
----------------------

Each run is ``make -f flow/flow.mk cts NUM_CORES=4`` (K2 on 1 thread; K3 on 2, calling the
platform's Makefile as ``flow/flow.mk`` does with ``CTS_BUF_DISTANCE=200`` on its command line,
the value now in ``flow/config.mk``) from the same placed database, ``3_place.odb`` of the candidate RTL's ``make signoff`` run at commit dc7db7d,
copied with its logs and reports into a variant folder of its own. K0 is that run's own tree
stage, with the flow as it stood (14 threads), read from its log and ``4_cts.odb``. The files
that placement and the tree stage read are the same at dc7db7d and at caf4664, where these
changes start.

* K0: no buffer list, a buffer every 100 um.
* K1: ``-buf_list sg13g2_buf_8 -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_4``.
* K2: K1, and ``flow/clock_sizes.tcl`` after the tree.
* K3: K2 with ``CTS_BUF_DISTANCE`` at 200 um, as committed.

Power is ``make power-breakdown DB=.../4_cts.odb NUM_CORES=2`` (slow corner, the workload's
window, wires estimated from placement). Insertion delay and skew are from
``scripts/clock_report.tcl`` on the same database (placement estimates, one session a corner),
which also passed the SRAM clock order and the fanout of 8 for K0, K1 and K3. Buffer counts,
depths, the insertion below each gate and the clock pin slews come from a short query of each
database in OpenROAD (slow corner, and the typical Liberty at nominal wire values for the
slews), which is not part of the repository.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - K0
     - K1
     - K2
     - K3
   * - Clock tree power (mW)
     - 40.9
     - 21.6
     - not run
     - 19.7
   * - of it internal / switching (mW)
     - 27.6 / 13.3
     - 11.2 / 10.4
     - not run
     - 9.6 / 10.0
   * - Flops (mW)
     - 45.2
     - 44.9
     - not run
     - 44.8
   * - Total (mW)
     - 192.1
     - 172.2
     - not run
     - 170.4
   * - Tree buffers (inner / leaf)
     - 5,709 / 946 ``buf_16``
     - 5,709 ``buf_8`` / 946 ``buf_4``
     - K1's, 34 up a size
     - 4,609 ``buf_8``, 938 ``buf_4``, 42 ``buf_16``
   * - Deepest register below its tap or gate (buffers)
     - 18
     - 18
     - not read
     - 13
   * - ``clk_core`` insertion, slow: min / mean / max (ns)
     - 2.235 / 3.045 / 3.960
     - 2.295 / 3.151 / 3.977
     - not run
     - 2.201 / 2.797 / 3.800
   * - Skew, slow: ``clk_core`` / ``clk_smp`` / ``clk_reg`` (ns)
     - 1.725 / 2.125 / 0.964
     - 1.682 / 2.179 / 1.066
     - not run
     - 1.599 / 2.066 / 0.751
   * - Skew, fast: ``clk_core`` / ``clk_smp`` / ``clk_reg`` (ns)
     - 0.869 / 1.225 / 0.654
     - 0.858 / 1.234 / 0.638
     - not run
     - 0.821 / 1.194 / 0.582
   * - Latest SRAM clock against its read register, slow / fast (ns)
     - -0.676 / -0.298
     - not read
     - not read
     - -0.574 / -0.256
   * - Worst clock pin slew, typical (ns)
     - 0.106
     - 0.224 (16 pins over 0.150)
     - 0.106
     - 0.109
   * - Setup after the tree's repair: WNS / endpoint TNS (ns), endpoints
     - -0.269 / -5.9, 36
     - -0.510 / -10.9, 35
     - -0.606 / -12.5, 35
     - -0.335 / -8.3, 42
   * - Hold cells in the database
     - 2,865
     - 2,726
     - 2,930
     - 2,449

The tree's power halves: 21.2 mW less at K3, 11% of the block, nearly all of it the
buffers' internal energy (17.9 mW) and the rest the smaller inputs that each net drives. The
flops and the repair buffers are unchanged within 0.4 mW, and the hold cells draw 0.76 mW
against 0.62 mW.

K1 alone put 16 clock pins over sign-off's 0.150 ns at the typical corner: leaves that the tree
builder gave to clock gates standing far apart (``u_threshold/u_head_gate`` and three of
``u_reg_file``'s gates on one leaf, 0.375 ns at the slow corner). ``flow/clock_sizes.tcl``
takes any tree buffer whose loads see over 0.15 ns at the slow corner up a size, which cleared
them (34 buffers in K2, 50 in K3). K1 and K2 also made every level slower, so the logic tap's
registers, 18 buffers below it, came 0.26 and 0.19 ns later on average, and the worst setup
after repair, a line buffer's clock gate enable (``u_clock_gate/u_gate/GATE``), fell to -0.510
and -0.606 ns. At 200 um the same registers are 13 buffers below the tap and 0.11 ns earlier
than in K0.

The repair's lines for K3::

    final |      47 |     364 |      108 |      0 |    85 |    +0.0% |   -0.335 |      -25.8 |       -8.3 |     42 | u_report_queue/head_data\[25\]$_DFFE_PN0P_/D
    final |       0 |    1664 |            0 |    +0.9% |   0.100 |   0.000 | u_sample_west/sample[141]$_DFF_PN0_/D
    [INFO FLW-0964] 50 clock buffers up a size for load slew over 0.15 ns
    [INFO FLW-0947] clktap_clk_core_logic: 14584 registers, clock 2.161 / 2.732 / 3.061 ns (min / mean / max)

The hold cells are counted in each database (``hold*``, all ``sg13g2_dlygate4sd3_1``). The
repair's own count agrees for K1 and K2, but not for K0 (672 reported) or K3 (1,664 reported),
and we have not found why.

Gated trees
-----------

The trees below the clock gates were deep because of the buffer distance, not the buffer
size. The tree builder splits a gate's sinks into halves until eight or fewer remain and puts
a buffer every ``CTS_BUF_DISTANCE`` along each branch. At 100 um each line-buffer half row
(128 registers over about 1.4 by 1.3 mm) took 8 to 11 buffers below its gate, and the 64
read-data registers along a metric macro's edge took 5. At 200 um they take at most 7 and 4.
The smaller buffers alone made each level slower and the gated trees 9% later (K1). The
insertion below each gate, slow corner, as the deepest level and the mean over the gates of
each kind:

.. list-table::
   :header-rows: 1

   * - Gates
     - Registers each
     - K0
     - K1
     - K3
   * - 40 line buffer half rows
     - 128
     - 11 levels, 1.308 ns
     - 11 levels, 1.459 ns
     - 7 levels, 1.179 ns
   * - 8 metric macro read registers
     - 64
     - 5 levels, 0.659 ns
     - 5 levels, 0.697 ns
     - 4 levels, 0.632 ns
   * - 17 threshold entries and head
     - 180 to 188
     - 7 levels, 0.931 ns
     - 7 levels, 1.004 ns
     - 5 levels, 0.858 ns
   * - 2 register port (access, hold)
     - 41
     - 9 levels, 1.184 ns
     - 9 levels, 1.365 ns
     - 6 levels, 1.055 ns
   * - all 110 gates with registers
     - 16 to 256
     - 0.857 ns, worst 1.472
     - 0.937 ns, worst 1.637
     - 0.786 ns, worst 1.221

Two trials of the tree builder alone with K1's buffers at 200 um (no sizing or repair after
it) gave the same gated depths with ``-sink_clustering_max_diameter`` at 50 um (the default)
and at 100 um:
the larger diameter took the logic tap's leaves from 946 to 750 and changed no gated tree
but the register file's two banks (0.807 to 0.784 ns below the gate). ``-balance_levels`` was
not tried.

Global route
------------

K3 went on through global routing with its repair (``5_1_grt``, the platform's Makefile as
``flow/flow.mk`` calls it, 2 threads, 59 min), and K0 is the candidate's own run of that stage.
That run then recovers power by downsizing (``flow/recover_power.tcl`` at dc7db7d, not yet at
caf4664, and leaving the clock network alone), so only its clock tree power and the repair's
own lines compare. Power is ``make power-breakdown`` on each ``5_1_grt.odb``, with wires
estimated from the global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - K0
     - K3
   * - Clock tree power (mW)
     - 41.5
     - 20.3
   * - of it internal / switching (mW)
     - 27.6 / 13.9
     - 9.6 / 10.7
   * - Total (mW)
     - 198.4, after its recovery
     - 178.0, without recovery
   * - Setup after the second repair: WNS / endpoint TNS (ns), endpoints
     - -0.631 / -23.1, 50
     - -0.751 / -28.8, 63
   * - Hold cells added in the two repairs
     - 399 + 146
     - 252 + 17
   * - Overflow, wire length
     - 0, 12.53 m
     - 0, 12.35 m

The tree saves 21.2 mW at global route as at the tree stage, and K3's total, with no power
recovery, is 20.5 mW under K0's with it (K0's breakdown found no activity on 242 of its
337,593 pins). Both end on the same path, a backpointer read into
``u_traceback/read_doppler_late``, one of the known risks. K3 clocks the logic tap's registers
0.11 ns earlier on average and the backpointer macros 0.02 to 0.04 ns earlier, which probably
accounts for most of the 0.12 ns that this path lost. We did not try to win it back at the
trunk.

Not run or not checked
----------------------

* Every figure rests on placement or global-route estimates. No run reached detailed routing,
  extraction or sign-off, so clock pin slew, skew and the SRAM clock order are not checked on
  routed parasitics, and the slews at the typical corner use the fitted wire values without a
  typical-corner fit.
* K2's power and clock report were not run; the breakdown was stopped to free threads for
  global routing.
* Setup is worse in K3 than in K0, after the tree (-0.335 against -0.269 ns) and after global
  routing (-0.751 against -0.631 ns); the ECO rounds on extracted parasitics have to take it
  up, and no run showed that they do.
* ``flow/clock_fanout.tcl`` still splits with ``sg13g2_buf_16``, and at 200 um it split eight
  nets (K0: one), 18 buffers drawing 0.22 mW.
* Distances over 200 um were not tried, nor ``sg13g2_buf_4`` along the branches.
