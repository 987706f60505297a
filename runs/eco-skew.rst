Trials E8 and E9: the traceback step's last setup miss, on run S14's base route
===============================================================================

Run S14 ended 0.013198 ns short of setup on three endpoints, all
``u_traceback/read_doppler_late[*]``, after two ECO rounds at a setup margin of 0.05 ns.
Both trials below are ECO rounds (``make -f flow/flow.mk eco``, ``flow/eco.tcl``) on S14's
base route (``base/5_route.odb``), in a clone of f318111 on 6 to 8 threads beside run S15:
E8 with that commit's ``flow/eco.tcl`` and ``ECO_SETUP_MARGIN=0.15``, E9 with the
``flow/eco.tcl`` of 795f890.
Their figures are the ECO's own lines, whose routed slow setup equalled sign-off's in S14
(-0.013 ns both).

Cause
-----

S14's worst path (sign-off's ``setup.rpt``, slow corner) starts at
``u_bp_store/gen_macro[1].u_sram/rdata_q[61]``, the read-data register of backpointer
macro 1, and runs through the nibble select beside the macro, the traceback's step logic
and its AND-OR of the steps to ``read_doppler_late[10]``. The start takes ``clk_core`` from
the backpointer tap at the end of the trunk (3.830 ns), the end from the logic tap's tree
(2.695 ns): the path loses 1.135 ns to the clock. Two ``sg13g2_nand3_1`` cells on it drive
0.053 and 0.058 pF at 0.8 ns of slew; the kit has no stronger NAND3, which is why the quick
replacement by ``sg13g2_nand3_2`` noted after S14 did nothing (the cell is not in the
library). Each ECO round's routed result read worse than its repair's estimate: 0.12 ns
(round 1) and 0.064 ns (round 2) in S14.

Trial E8: setup margin 0.15 ns
------------------------------

The margin was raised to cover the larger error. Round 1 (``ECO_SETUP_MARGIN=0.15``)::

    ECO before slow: setup WNS -0.146 ns, TNS -0.406 ns, hold WNS 0.097 ns
    repair_timing final: +0.131 ns on its own estimate (RSZ-0062: not all endpoints to the margin)
    ECO change: 180 instances added, 16 resized, 0 removed, 459 nets routed again
    ECO after slow: setup WNS -0.062 ns, TNS -0.236 ns, hold WNS 0.099 ns
    ECO after fast: setup WNS 2.537 ns, TNS 0.000 ns, hold WNS -0.035 ns

The routed result read 0.19 ns below the estimate, and only 0.007 ns better than S14's
first round. Of the 459 nets routed again, the placement estimate on the legalized database
summed to 6,776 fF against 6,518 fF extracted; the misses are a few long nets on the path,
routed longer than before (``net5886`` 157 against 206 fF, ``read_data[61]`` of macro 1 52
against 63 fF, the traceback fanout nets ``net3638`` and ``net3539`` 83 and 88 against 100
and 103 fF).

Round 2 at the same margin crashed in ``repair_timing`` (signal 11 in
``UnbufferMove``, ``estimateSlewsAfterBufferRemoval``). Run again with buffer removal off
(``SKIP_BUFFER_REMOVAL=1``), its repair stalled at +0.003 ns on its own estimate after 96
iterations, every worst endpoint a ``read_doppler_late`` bit. The trial was stopped there:
repair has no move left on these paths, and a larger margin only adds changes whose
routing the estimate misses.

Trial E9: useful skew at read_doppler_late
------------------------------------------

The paths out of the 32 ``read_doppler_late`` registers go to the backpointer store's
nibble index registers and had 4.0 ns of slack in S14's final database (the worst,
``gen_macro[2].u_read/index[11]``, +4.018 ns); their reset and scan paths have over 5 ns.
``flow/eco.tcl`` (``eco_skew``) now inserts one ``sg13g2_buf_2`` on each of the 11 clock
nets that feed them, before those registers only, at their centre (two groups of registers,
around y = 1,500 to 1,580 um and y = 2,000 to 2,070 um, x = 1,608 to 1,674 um), ahead of
the repair, which then repairs hold at the fast corner with the new arrival in view. A round
on a database that already has the buffers adds none. Round 1 on S14's base route::

    ECO skew: buffer 0 on clknet_leaf_396_clktap_clk_core_logic_out_regs before 4 registers
    ... 11 buffers before 1 to 7 registers each
    repair_timing: 3 setup endpoints, first -0.009 ns (u_line_buffer/gen_lane[3].metric_q[63]),
    final +0.051 ns with 2 buffers inserted, 2 cells resized, 2 pin swaps
    hold: 144 endpoints, -0.150 ns to +0.033 ns
    ECO change: 163 instances added, 2 resized, 0 removed, 332 nets routed again
    ECO route: 0 routing violations, 1 antenna repair rounds
    ECO after slow: setup WNS 0.065 ns, TNS 0.000 ns, hold WNS 0.095 ns
    ECO after fast: setup WNS 2.537 ns, TNS 0.000 ns, hold WNS -0.032 ns

The routed result read 0.014 ns above the repair's estimate, since the round changed little
for setup (S14's first round: 159 added, 6 resized, 373 nets routed again, most of them the
same hold buffers). The fast corner's hold line is ``smp_out[22]`` on the ECO's own port
budgets, as in S14, where sign-off read that port at +0.046 ns. On E9's routed database and
its extraction (an STA session of the functional SDC, both corners):

- each skew buffer adds about 0.15 ns at the slow corner (``u_traceback/eco_skew_119602``,
  0.154 ns, before ``read_doppler_late[10]``, whose clock now arrives at 2.841 ns against
  2.695 ns in S14), and the registers' clock slew is 0.115 ns (0.036 ns before);
- setup into ``read_doppler_late`` is +0.065 ns at worst (``[15]``, then ``[10]`` at
  +0.066 ns), and the next endpoints elsewhere are ``u_report_queue/head_data[25]``
  (+0.111 ns) and ``u_line_buffer/gen_lane[4].metric_q[52]`` (+0.113 ns);
- setup out of the registers is +3.811 ns at worst;
- hold at their data pins is +0.318 ns at the fast corner, and at their scan inputs +0.107 ns.

insert_buffer puts each buffer in the hierarchy of its loads and appends a number to the
name (``u_traceback/eco_skew_119602``), so the first version of the test for buffers already
in place, which matched names that begin with ``eco_skew_``, found none on E9's database; it
now matches the name anywhere in the hierarchy and finds all 11. E9's second round was
stopped before its repair to leave the cores to run S15, which runs both rounds with the
mended test.
