Placement timing
================

Runs P1 to P6 took the full RTL through detailed placement on the project's floorplan,
and each was read at the slow corner with ideal clocks (``make report-placed``). Run P7 is
ORFS's timing repair on P6's database (``make place-repair``). The target of this stage is
a clk_core WNS of -0.42 ns (5% of the period). It is missed by 0.42 ns: P7 stands at
-0.84 ns, with 78 failing endpoints. clk_smp (+4.57 ns) and clk_reg (+20.04 ns) pass with
margin.

Worst paths and fixes
---------------------

Each run's worst clk_core path pointed at RTL that put a high-fanout select or a long
cross-block path into one cycle. The fix went into the RTL before the next run.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - Worst path
     - Fix
   * - P1
     - -9.53
     - ``u_threshold/read_select`` (one-hot queue head) through the 16-way head mux into
       ``u_traceback/stage_range``
     - head entry in its own register (1a6ab8a)
   * - P2
     - -7.43
     - ``u_input/beat_half_q`` through a chain of 20 buffers to the 3,200 column
       pre-select muxes of the line buffer
     - one copy of the half bit per slot, kept apart in synthesis (3e0d52e)
   * - P3
     - -7.32
     - lane half bit through 128 threshold select muxes, the compare and the hit OR into
       180 decision-register enables
     - thresholds selected a stage ahead, decision fields loaded every cycle (d786fb3)
   * - P4
     - -4.28
     - nibble select of one backpointer macro, next Doppler, index register of another
       macro: two trips across the macro field
     - index sent a cycle after the address (a62d366); threshold banks and shift copies
       loaded an edge after the map start (2a374db)
   * - P5
     - -7.60
     - report-queue count through the traceback's free-entry test, the queue pop and the
       188 head-register enables
     - registered free-entry test; event counts registered before the counters (5908411)
   * - P6
     - -5.34
     - ``u_threshold/read_select`` through four levels of ``sg13g2_buf_1``/``buf_2``
       fanout buffers (1.1 to 1.8 ns each) to the head register's load mux
     - timing repair on the placed database (P7)
   * - P7
     - -0.84
     - ``u_bp_store/gen_macro[6].doppler`` through the nibble select and the traceback
       step into ``read_doppler_late``, with a chain of 18 ``rebuffer`` cells that the
       repair strung on the path; next, the traceback step to ``A_ADDR`` at -0.83 ns
     - open

From P6's report (slow corner, ideal clocks)::

    max slow clk_core worst    -5.34 ns  total  -1429.840 ns  failing endpoints 1169
    max slow clk_reg  worst    20.04 ns  total      0.000 ns  failing endpoints 0
    max slow clk_smp  worst     4.57 ns  total      0.000 ns  failing endpoints 0
    min fast clk_core worst    -0.06 ns  total     -0.090 ns  failing endpoints 3

The failing clk_core endpoints of P6 fall in these groups:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Group
     - Worst (ns)
   * - 133
     - line-buffer candidate registers (window select)
     - -3.28
   * - 94
     - candidate-queue head register
     - -5.34
   * - 68
     - backpointer macro address pins (traceback step)
     - -3.44
   * - 30
     - threshold shadow registers (register write data)
     - -3.66
   * - 21
     - report-queue storage
     - -3.57

From P7's report::

    max slow clk_core worst    -0.84 ns  total    -24.680 ns  failing endpoints 78
    max slow clk_reg  worst    20.03 ns  total      0.000 ns  failing endpoints 0
    max slow clk_smp  worst     4.57 ns  total      0.000 ns  failing endpoints 0
    min fast clk_core worst     0.05 ns  total      0.000 ns  failing endpoints 0

P7's 78 failing endpoints: 32 on ``u_traceback/read_doppler_late``, 23 on backpointer
macro address pins, 8 line-buffer candidate registers, 11 in the report queue, 2 on the
queue head, one on ``u_reg_file/threshold_select`` and one macro enable. All but the
macro enable lie between -0.84 and -0.1 ns.

Run P8 tried the one change on the RTL side of the worst path that fits without a new
schedule: the backpointer store keeps its nibble index one-hot (44c8f72), so the nibble
select is an AND-OR instead of a four-level mux tree. The store's output now arrives at
1.94 ns instead of 2.28 ns. The run as a whole did not improve: after placement it read
-3.33 ns, and after timing repair -0.91 ns with 69 failing endpoints, because the repair
again left a chain of about 25 ``rebuffer`` cells (2.5 ns) on the same path. Removing all
201 ``rebuffer`` cells of P7 and repairing again gave -0.90 ns, so the chains are not the
whole story: the step path is about 0.5 ns too long for this placement.

Cause of what is left
---------------------

In P6 most of the delay was not logic. Nets of 100 to 500 loads spread over the logic
field were buffered by the placement repair as chains of ``sg13g2_buf_1`` and ``buf_2`` at
the kit's fanout limit of 8, each stage 1.1 to 1.8 ns; the head-register path spent 9.9 of
its 13.1 ns in such buffers. Timing repair (P7) resized 776 cells and added 202 buffers,
which took the worst path from -5.34 to -0.84 ns. What is left is mostly the traceback
step, the plan's known risk: nibble select, step decode and range add, and about 2 mm of
wire each way between the backpointer macros and the traceback. The worst path also
carries a chain of 18 ``rebuffer`` cells (about 2 ns) that the repair left on it. The layout picture
(``placement.png``) also shows the logic packed into the middle of the east field, with a
strip of about 700 um along the east edge left nearly empty, so the queues and the
traceback sit far from each other and from the report pins.

Next steps, in order: remove the ``rebuffer`` chains after the repair, a known habit of
``repair_timing`` on this kit; take the repaired database into the clock tree and the repair after
it; then the floorplan, to spread the east field and bring the traceback to the mouths of
the backpointer channels. The
traceback's address path (-3.44 ns) is the plan's known risk and may still need the RTL to
send precomputed addresses to the macros. Global routing and the congestion map were not
run, and the 27% of overflowed tiles that global placement's estimate reported in P2 are
not judged yet.

Flow settings per run
---------------------

- P1, P2: ABC area script, no mux map.
- P3, P4: ABC delay script, no mux map.
- P5, P6: mux map ahead of ABC, ABC area script.

All runs: scan flops from synthesis, ten chains stitched after global placement, regions
for the units during global placement, ``PLACE_DENSITY`` 0.60.
