Run P9: traceback step inside the macro field
==============================================

Run P9 synthesized the RTL of commit 166f79c and took it through detailed placement and the
flow's timing repair on the placed database (``make place-repair``), with the flow settings
of P8 and the backpointer macros placed as a ring (``flow/field.tcl``). Timing is read at the
slow corner with ideal clocks and wires estimated from placement, hold at the fast corner.

Cause
-----

In P7 and P8 the worst paths were the traceback step: the nibble select beside backpointer
macro ``t+1``, then the step logic in the traceback at the channel mouths, then the address
of macro ``t``, about 2 mm each way. The address depends on the nibble only through
``bp/3``, which is 0, 1 or 2. The traceback now sends every macro three candidate addresses
and a read request, all ready at the start of the cycle, and the backpointer store picks
the address beside the macros from the nibble of macro ``t+1``. The nibble still goes to
the traceback for the track, the next range and Doppler and the report, but those paths
end in registers and cross the field once. The macros go round their two tiles as a ring
(0 to 3 down the west column, 4 to 7 up the east one), so that macros ``t+1`` and ``t``
face each other across a pin channel, lie back to back across the seam, or sit side by
side in one row.

The change adds 216 candidate wires from the traceback to the store and about 2,000 cells
(81,227 against 79,184). The bench, coverage and mutant bars pass as before.

Result
------

From P9's report (``3_6_place_repair_timing_timing.txt``)::

    max slow clk_core worst    -0.04 ns  total     -0.160 ns  failing endpoints 15
    max slow clk_reg  worst    19.74 ns  total      0.000 ns  failing endpoints 0
    max slow clk_smp  worst     3.67 ns  total      0.000 ns  failing endpoints 0
    min fast clk_core worst     0.04 ns  total      0.000 ns  failing endpoints 0

.. list-table::
   :header-rows: 1

   * - Run
     - After placement (ns)
     - After its repair (ns)
     - Failing endpoints
   * - P8, 44c8f72
     - -3.33
     - -0.91
     - 69
   * - P9, 166f79c
     - -4.32
     - -0.04
     - 15

The worst path after repair now runs from the candidate queue's head register to the
traceback's start registers, through the head's lane select (four gates of 1.0 to 1.5 ns
each, mostly wire across the logic field)::

    u_threshold/head[161]$_DFFE_PN0P_/Q   0.352
    u_threshold/fanout5310/X (buf_1, 8)   1.520
    u_threshold/fanout5005/X (buf_1, 8)   2.995
    u_threshold/_17291_/Y (a221oi_1)      5.914
    u_threshold/_17295_/Y (nand4_1)       7.431
    u_traceback/stage_metric[12] D        7.465   slack -0.040

Before placement repair the worst path was the head register's load (-4.32 ns, buffer
chains of ``buf_1`` at the fanout limit of 8), which the repair clears as in P7. The first
full run builds its clock tree on the same placement before this repair, and its repair
after the tree reads -0.24 ns on two line-buffer endpoints with propagated clocks.

Not checked here: global routing and congestion (first full run), and hold after the tree.
The layout picture (``placement.png``) shows the channels of the backpointer tiles filled
with the store's read logic and the candidate selects, and the east strip of the logic
field still sparsely used.
