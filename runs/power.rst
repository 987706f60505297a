Power on the workload
=====================

Release 1.0 draws 223.7 mW at the slow corner on the workload window (runs S9 to S11,
sign-off's ``power_mw``): clock network 55.2 mW, macros 40.1 mW, the rest 128.4 mW. The
grid, the supply taps and the chip's budget were sized on that figure, and release 1.1
must draw at most 201 mW with every other target held. ``signoff/tbd.toml`` carries that
bound as a goal, and the row ``tbd:goals:power_mw`` in ``tb/pending`` stands until a
release meets it.

We judge each lever in minutes on a placed or globally routed database rather than in a
five-hour run:

- ``make power-breakdown DB=...`` writes the database's netlist, simulates the locked
  bench's workload run on it at gate level with zero delay, dumps the window, and reads
  the activity into OpenROAD at the slow corner with the func SDC and the fitted wire
  estimates (a SPEF when one is given). It sorts every instance by kind and unit.
  Every pin gets its activity from the dump, gated clocks included.
- ``make register-activity`` simulates the RTL on the same window and gives, for every
  register, the share of ``clk_core`` cycles in which it loads new data, and for every
  load enable and clock gate the share of cycles in which it is 1.

The window holds 2,047 ``clk_core`` cycles (59,568.0 to 76,625.6 ns). The estimates run
close to sign-off: 220.6 mW on release 1.0's tree (``4_cts.odb``), 229.1 mW on its global
route and 218.6 mW on its final database with the flow's extraction, against 223.7 mW
signed off on the same database with sign-off's own.

Release 1.0 by kind
-------------------

From run S13, release 1.0's ``make signoff`` of 166112a on this machine (14 threads,
``signoff.rst``), which repeats S9's figures: variant ``base`` at the tree and global route, and the second ECO
round's final database (variant ``eco2``, the one that is signed off) with the flow's own
extraction (``6_final.spef``). The 1,425 sample-bus cells of the final database hold the
ECO's 217 hold delay cells. Repair buffers are the cells that placement,
tree and global-route repair insert (``fanout``, ``wire``, ``load_slew``, ``rebuffer``,
``split`` and port buffers), wherever the hierarchical netlist puts them. Hold cells are
the delay cells and ``hold`` buffers. The project's own fanout trees drive the scan
enable and the reset stages only, so they draw leakage alone.

.. list-table::
   :header-rows: 1

   * - Kind (mW, slow corner)
     - Cells (tree / route)
     - Tree (``4_cts``)
     - Global route (``5_1_grt``)
     - Final database, extracted
     - Final database, sign-off
   * - clock tree buffers and inverters
     - 6,387 / 6,389
     - 55.8
     - 56.7
     - 54.4
     - 55.2
   * - clock gates
     - 40
     - 0.07
     - 0.07
     - 0.06
     - 0.06
   * - flops (internal, which holds the clock pin, and output switching)
     - 15,187
     - 58.0 (52.2 and 5.7)
     - 58.2 (52.2 and 6.0)
     - 57.3 (52.3 and 4.9)
     - 57.7
   * - repair buffers
     - 13,133 / 13,873
     - 32.5
     - 37.8
     - 33.3
     - 35.9
   * - hold cells
     - 1,372 / 1,478
     - 0.35
     - 0.39
     - 0.35
     - 0.36
   * - other logic
     - 61,274
     - 28.1
     - 30.0
     - 27.4
     - 28.3
   * - sample bus (``clk_smp``)
     - 1,198 / 1,425
     - 5.6
     - 5.9
     - 5.8
     - 6.1
   * - macros
     - 16
     - 40.0
     - 40.0
     - 40.0
     - 40.1
   * - total
     -
     - 220.6
     - 229.1
     - 218.6
     - 223.7

The last column is sign-off's own per-instance power of the same final database
(``power/instances.tsv`` of its ``signoff run``), summed by the kinds and units that
``make power-breakdown`` gave the same instances (``scripts/signoff_power_by_kind.py``,
which stops on an instance that the breakdown does not hold). Every kind of the estimate
lies within 7% of sign-off's, the repair buffers furthest.

By unit, from sign-off: line buffer 71.1 mW, backpointer store 34.7 (23.4 of it the eight
macros), threshold unit and candidate queue 31.9, metric store 28.8 (16.7 macros), lanes
18.8, register file 11.2, sample bus 7.8, traceback 7.3, report queue 4.9, input stage
3.4, clock tree loads at the top 2.6, register port 1.1.

What the breakdown shows:

- Every clock tree buffer is a ``sg13g2_buf_16``. The 1,627 leaf buffers draw 31.0 mW and
  the 825 inner ones 19.9 mW on global route, although a leaf drives five to eight clock
  pins a few tens of microns away.
- Flops draw 58 mW, and 6,226 of them hold their data through a multiplexer while their
  clock pins toggle in every cycle. The threshold unit's flops alone draw 13.5 mW and the
  clock tree below them 14.8 mW.
- The line buffer's repair buffers draw 22.5 mW, 17.8 mW of it in 5,473 fanout buffers
  that carry each slot's ``column_half`` (which toggles in every cycle) to its 160
  half-select multiplexers. That is inherent to the half pre-select of the window and was
  left as it is.

Register load shares
--------------------

``make register-activity`` on the RTL of release 1.0, 864 registers and 16,122 bits, mean
share 0.297.

.. list-table::
   :header-rows: 1

   * - Unit
     - Bits
     - Mean share
     - Notes
   * - lanes
     - 1,120
     - 0.996
     - every register loads in every cycle
   * - line buffer
     - 6,898
     - 0.225
     - 40 gated half-row slots (5,120 bits) at 0.025; lane registers at 1.0
   * - threshold unit
     - 3,545
     - 0.139
     - candidate queue entries (16 x 188 bits) at 0.028 each; head 0.500; decision
       registers 1.0
   * - register file
     - 1,206
     - 0.059
     - tables, banks and shift copies 0; two counters 0.5 and 0.55, ``DETECTIONS`` 1.0
   * - traceback
     - 807
     - 0.836
     - stage registers load in every cycle
   * - backpointer store
     - 656
     - 0.166
     - read-data registers 0.160 (at most 0.280), nibble index 0.133
   * - metric store
     - 525
     - 0.251
     - read-data registers 0.250
   * - report queue
     - 523
     - 0.124
     - entry 0 and the head 0.5, entries 1 to 6 0 (the queue stays full)
   * - input stage
     - 328
     - 0.887
     - beat registers load in every cycle
   * - register port
     - 197
     - 0
     - no register access in the window
   * - sample bus
     - 288
     - 1.0
     - both sample registers

The specification (Clock gates) lists the groups that were gated from these shares and
the ones left on the free clock, with their reasons.

Run S12: register clock gates (first attempt)
---------------------------------------------

``make signoff`` from a clean clone of the candidate, 14 threads as the target pins,
started at 08:36 UTC beside release 1.0's own run. The candidate is the gated RTL
(0259c00, with the backpointer read-data registers on their load enable again, b0debeb),
the ECO's fanout count without diodes, the final report without its own drop, and the
first version of the power recovery after global route, which was later taken out of the
flow (``power-levers.rst``, run L2).

The first gated RTL (0259c00) synthesizes to 66,612 cells against release 1.0's 81,404,
with 268 flops left on a load enable against 6,226 and 118 clock gates against 40. S12's
RTL, with the eight backpointer wrappers on their load enable again, gives 68,156 cells and
110 gates. In a first tree run of it (variant
``base`` of an earlier candidate) every setup miss left after the tree's repair started
at a backpointer read-data register: a gate and the five-level tree below it clock those
registers about 0.9 ns later than the free clock does, on the traceback's step path
(-1.02 ns into the report queue). S12 keeps those eight registers on their load enable.

.. list-table::
   :header-rows: 1

   * - Figure (``make power-breakdown``, mW)
     - Release 1.0, tree
     - S12, tree
     - Release 1.0, global route
     - S12, global route
   * - total
     - 220.6
     - 192.1
     - 229.1
     - 198.4
     - 223.7
   * - clock tree (cells)
     - 55.8 (6,387)
     - 40.9 (7,403)
     - 56.7 (6,387)
     - 41.5 (7,403)
   * - flops
     - 58.0
     - 45.2
     - 58.2
     - 45.6
   * - clock gates (cells)
     - 0.07 (40)
     - 0.22 (110)
     - 0.07 (40)
     - 0.22 (110)
   * - repair buffers (cells)
     - 32.5 (13,133)
     - 31.8 (11,440)
     - 37.8 (13,865)
     - 34.8 (11,462)
   * - hold cells (cells)
     - 0.35 (1,372)
     - 0.62 (2,678)
     - 0.39 (1,478)
     - 0.71 (3,175)
   * - other logic (cells)
     - 28.1 (61,274)
     - 27.8 (49,462)
     - 30.0 (61,274)
     - 29.6 (49,462)
   * - sample bus
     - 5.6
     - 5.6
     - 5.9
     - 6.0
   * - macros
     - 40.0
     - 40.0
     - 40.0
     - 40.0
     - 40.1

The gates take 14.9 mW off the clock tree and 12.8 mW off the flops on the tree, and the
hold multiplexers they replace take 12,000 cells out of the netlist. The threshold unit
falls from 32.3 to 16.5 mW and the register file from 11.3 to 1.5 mW. The delay cells for
hold rise from 1,372 to 2,678 on the tree, for 0.3 mW; which paths take them was not
traced.

Timing did not follow. The tree's repair ended at -0.269 ns (36 endpoints, the line
buffer's gate enables, which release 1.0 also had at -0.10 ns before its repair), and the
two global-route repairs at -0.631 ns with 50 endpoints, against -0.310 ns and 16 in
release 1.0. The worst paths run from the backpointer read-data registers of macro 1
through the read logic to the traceback, as in release 1.0, but synthesis now maps the
nibble select into an ``a221oi_1`` and a ``nand3_1`` that drive the long wire to the
traceback with about 1 ns of slew each. Global-route wire is 12.53 m against 13.02 m, with no overflow. The congestion map of
S12's global route (``s12-congestion.png``, ``flow/congestion_map.tcl`` and ``.py`` on
``5_1_grt.odb``) has release 1.0's shape: the logic field near 100% on its fullest layer
and the eastern strip empty.
The recovery step then downsized 7,282 cells and left 147 slew and 33 capacitance misses
for the ECO, which is why it was taken out of the flow afterwards (run L2). Detailed
routing ended at 11:29 UTC, and the first ECO round read the routed database::

    ECO before slow: setup WNS -0.693 ns, TNS -19.543 ns, hold WNS 0.062 ns
    ECO before fast: setup WNS 2.522 ns, TNS 0.000 ns, hold WNS -0.209 ns
    ECO before: slew violations 68, capacitance violations 0, fanout violations 0

Release 1.0's first round read +0.029 ns at the same point (run S13), so on extracted wires
release 1.0 gained 0.34 ns over its global route and S12 lost 0.06 ns. Every failing path
starts at a backpointer read-data register of macro 0 or 1 and ends at
``read_doppler_late``. In the worst, an ``a221oi_1`` and a ``nand3_1`` of the nibble select
each drive 0.06 pF, with 1.31 and 0.93 ns of slew (1.14 and 1.22 ns of delay), and four
``sg13g2_buf_1`` rebuffers in series add 0.5 ns in the traceback. The round's SPEF also
misses some instance names that the recovery step gave (``STA-1648``, such as
``u_line_buffer/u_line_buffer/wire938720356``), so part of its timing is read without those
nets' parasitics. The two ECO rounds and sign-off were still running when this record was
written; the build is in the run's own clone and ``make signoff`` resumes it.

Levers after S12
----------------

Each lever was judged at the tree or global route against the same stage of S12 or of
release 1.0, and is recorded in full in the file named.

.. list-table::
   :header-rows: 1

   * - Lever
     - Runs
     - Measured
     - In the flow
   * - clock tree buffers sized by load (``sg13g2_buf_8`` inside the trees, ``sg13g2_buf_4``
       at the leaves, a buffer every 200 um, wide leaves up a size)
     - K0 to K3 (``clock-power.rst``)
     - clock tree 41.5 to 20.3 mW at global route, 178.0 mW in all without the recovery
       step; setup -0.751 ns against S12's -0.631 ns (63 endpoints against 50)
     - yes
   * - placement over the whole logic field (density 0.43)
     - L1 (``power-levers.rst``)
     - 9% more wire, 574 more clock buffers, setup 0.41 ns worse at global route; the
       field's usage hardly fell
     - no
   * - power recovery after global route (remove unneeded repair buffers, downsize cells
       with slack)
     - L2, S12 (``power-levers.rst``)
     - 5.2 mW less on the vectorless estimate, but 210 slew misses at SRAM inputs in L2 and
       147 slew and 33 capacitance misses in S12
     - no
   * - ECO port hold budgets per corner, fanout counted without diodes
     - ``ecopc`` (``eco-budgets.rst``)
     - 144 delay cells on the sample bus against 217; 0 fanout misses against 22
     - yes

With the gates and the smaller clock buffers the estimate on global route is 178.0 mW,
23 mW under the goal and 51 mW under release 1.0 on the same estimate. What limits now is
setup on the traceback's step path, from the backpointer read-data registers through the
read logic to ``read_doppler_late``: -0.75 ns at global route, where release 1.0 stood at
-0.31 ns and its ECO rounds closed it to +0.037 ns. ``clk_core``'s insertion spread costs
that path 0.34 to 0.74 ns, because the backpointer channels' taps sit behind 14 trunk
buffers and the traceback's registers hang on the logic tap beside the port
(``eco-budgets.rst``). S12's routed database still reads -0.69 ns there.
Three changes are next, before release 1.1's ``make signoff``: bring the logic tap's
registers nearer the channels' arrival, give the nibble select's cells the drive for their
wires (or keep them beside their loads), and take out the chains of small rebuffers that
repair leaves on the path.
