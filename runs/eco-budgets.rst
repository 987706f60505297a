ECO port budgets per corner, fanout without diodes, final report without its drop
==================================================================================

These changes take out work and figures of release 1.0's ECO stage and final report that
sign-off does not ask for. They were tried with one ECO round (variant ``ecopc``, 4
threads) on the base route of a ``make signoff`` of 166112a, release 1.0's flow, started at
06:25 UTC, whose own first round (variant ``eco``) ran the stage as released on the same
route.

Port hold budgets per corner
----------------------------

The ECO holds each port's minimum delay to the register next to its clock's mean arrival on
the stricter side, since sign-off's reference register can flip between the two neighbours
(run S8). A port delay holds one value for every corner, and the ECO took the larger of the
two corners' gaps at both. For ``clk_smp``'s inputs in S9 that was the slow corner's
0.394 ns, applied at the fast corner too, where the gap is 0.205 ns and where the ECO's
hold misses are. Release 1.0's first round put 217 delay cells on the sample bus.

The ECO now sets the gaps of the corner at which it repairs hold (``hold_corner``, fast) and
keeps the other corner's apart. Where that corner's gap is the larger, the ports are timed
there with its own gap after ``repair_timing`` and again after the route, and the ECO stops
on a miss (``FLW-0996``, ``FLW-0997``), because its repair did not see that budget. Before
the repair the same figure is only reported. OpenSTA gives a port delay, and a derate, one
value for every corner, and the resizer repairs hold at every corner loaded at once, so
neither can be given a corner of its own. The check makes the ECO stop where a miss at the
other corner would otherwise reach sign-off.

The ECO's budget lines on this route, after the two delay cells ahead of ``clk_smp``'s
logic tap (the repair session), are the same in both variants: the reference is a west
sample register and the gap is on the inputs::

    ECO budget clk_smp slow: reference u_sample_west/sample[77]$_DFF_PN0_/CLK at 2.171 ns, mean 1.980 ns, nearest registers before and after it at 1.786 and 2.171 ns
    ECO budget clk_smp fast: reference u_sample_west/sample[77]$_DFF_PN0_/CLK at 0.993 ns, mean 0.892 ns, nearest registers before and after it at 0.791 and 0.993 ns

    eco    ECO budget clk_smp: output minimum delay -0.000 ns, input minimum delay -0.385 ns
    ecopc  ECO budget clk_smp slow: output minimum delay -0.000 ns, input minimum delay -0.385 ns
           ECO budget clk_smp fast: output minimum delay -0.000 ns, input minimum delay -0.202 ns
           ECO budget clk_smp: the fast corner's minimum delays are set
           ECO repair port hold clk_smp slow: input minimum delay -0.385 ns, slack 0.345 ns, smp_in[141] to u_sample_west/sample[141]$_DFF_PN0_/D

With the slow corner's 0.385 ns at the fast corner, ``repair_timing`` found 216 hold
misses: 72 at the west sample registers behind ``smp_in`` (worst -0.132 ns at
``u_sample_west/sample[0]``) and 144 at ``smp_out`` (worst -0.058 ns). With the fast
corner's own 0.202 ns the ``smp_in`` paths meet, and only the ``smp_out`` misses are left.
These are real: the east sample registers that drive ``smp_out`` are clocked 0.20 ns before
the west reference at the fast corner, the case that failed sign-off in S8.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``eco`` (as released)
     - ``ecopc``
   * - ``clk_smp`` input gap set at the fast corner
     - 0.385 ns
     - 0.202 ns
   * - Hold misses found by the repair
     - 216 (72 ``smp_in``, 144 ``smp_out``)
     - 143 (``smp_out``)
   * - Delay cells added (``sg13g2_dlygate4sd3_1``)
     - 217
     - 144
   * - Cells added in all, nets routed again
     - 223, 448
     - 150, 302
   * - Hold at the ports at the slow corner with its own gap, after the repair
     - not checked
     - +0.345 ns (``smp_in``)

After the route (one antenna round, no routing violation), on the ECO's own extraction,
against the first round as released (``eco``, the same figures as S9's first round)::

           eco                                                        ecopc
    slow   setup WNS 0.019 ns, TNS 0.000 ns, hold WNS 0.184 ns        setup WNS 0.053 ns, TNS 0.000 ns, hold WNS 0.186 ns
    fast   setup WNS 2.574 ns, TNS 0.000 ns, hold WNS -0.007 ns       setup WNS 2.574 ns, TNS 0.000 ns, hold WNS -0.006 ns
           setup violations 0, hold violations 1                      setup violations 0, hold violations 1

    ecopc  ECO after port hold clk_smp slow: input minimum delay -0.391 ns, slack 0.340 ns, smp_in[141] to u_sample_west/sample[141]$_DFF_PN0_/D

The one hold miss left at the fast corner is at ``smp_out[0]`` in both, as in S9, where the
second round repaired it with one cell. ``eco`` routed with two antenna rounds, ``ecopc``
with one.

Sign-off's timing on ``ecopc`` (``signoff run signoff/tbd.toml --only timing -D
variant=ecopc -j 4 --out build/signoff/ecopc``) took the same west register as the
reference at each corner and found that miss and no other::

    PASS  electrical   19 of 19 items passed, 334 s
    FAIL  slack        38 of 39 items passed, 335 s
          fail output_hold/func/fast_1p32V_m40C: -0.006425 ns (at least 0), u_sample_east/sample[0]$_DFF_PN0_/Q to smp_out[0]; 1 of 243 endpoints miss, by 0.006425 ns in all
    figures: period_ns=8.333 setup_slack_ns=0.053142 hold_slack_ns=-0.006425 ...
    SIGNOFF FAIL tbd (not signed off): 7 passed; failed: slack; not run: lock, design, ...

The other groups of the run (parasitics, corners, clocks, exceptions, sdc, constrained)
passed.

S9's first round read -0.007023 ns at the same endpoint in its own sign-off. The sample
ports on ``ecopc``, from sign-off's reports (setup at the ports, hold at ``smp_out``) and,
for hold at ``smp_in``, which those reports do not reach, from our own session a corner on
the ECO's extraction with the SDC resolved at that corner alone:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - ``smp_in``
     - +2.919 (sign-off; S9 +2.56)
     - +0.769 (own)
     - +0.274 (own)
   * - ``smp_out``
     - +4.273 (own)
     - +0.186 (sign-off)
     - -0.006 (sign-off; the miss that the second round repairs)

Fanout without the antenna diodes
---------------------------------

The ECO's repair counted fanout with the antenna diodes detached since run S9, but its
figures before and after each round counted a diode as a load, so S9's second round
reported 23 fanout violations where sign-off, which counts a diode as capacitance only,
found none. The figures now count slew and capacitance with the diodes on their nets and
fanout with them detached, and attach them again after.

On the same base route, before the repair::

    eco    ECO before: slew violations 0, capacitance violations 0, fanout violations 21
    ecopc  ECO before: 1025 antenna diode pins detached for the fanout count
           ECO before: 1025 antenna diode pins attached again
           ECO before: slew violations 0, capacitance violations 0, fanout violations 0

After the route ``ecopc`` reports ``fanout violations 0`` (1,046 diode pins detached for
the count), where release 1.0's first round reported 22 and its second 23. Sign-off counted
no fanout pin over its limit on release 1.0's databases, so the two now agree. The repair's
own count (``ECO repair: 0 slew, 1 capacitance, 1 fanout misses``, ``test_mode``'s port
buffer with its case lifted) did not change.

The final report's drop
-----------------------

ORFS's final report runs its own static drop on each net that ``PWR_NETS_VOLTAGES`` and
``GND_NETS_VOLTAGES`` name (the platform sets ``VDD 1.2`` and ``VSS 0.0``), at the timer's
default activity. Release 1.0's final report printed 1.72% at 332 mW, beside sign-off's
0.90% at 223.7 mW on the workload. Both variables are documented settings of ORFS's final
stage, and the flow now gives them empty, so the report prints that the analysis is
skipped and no log carries a second drop. The design's configuration is not changed for
it: the flow's make file passes them with the rest of its command line.

On this route the first round as released (``eco``) printed, in its final report::

    Net              : VDD
    Corner           : slow
    Total power      : 3.32e-01 W
    Percentage drop  : 1.71 %
    Net              : VSS
    Percentage drop  : 1.83 %

and ``ecopc``'s final report prints instead::

    IR drop analysis for power nets is skipped because PWR_NETS_VOLTAGES is undefined
    IR drop analysis for ground nets is skipped because GND_NETS_VOLTAGES is undefined

``clk_core`` insertion spread
-----------------------------

``clk_core``'s insertion delay at the slow corner runs from 2.281 to 3.541 ns on S9's
final database (integration notes, Clock insertion delay). We read it on this run's base
route with the ECO's extraction, capacitance scaled by 1.12 as sign-off scales it, in one
OpenROAD session a corner, each register's latency midway between early and late as the
SDC's port budgets take it: 2.359 to 3.662 ns (mean 2.797 ns) over the same 15,064
registers. Grouped by the tap that each register hangs on (``flow/clock_trunk.tcl``) and
by whether a clock gate stands between::

    tap                            registers  slow (ns)              fast (ns)              trunk buffers  cells from the port
    clk_core_logic, gated               5,120  2.359 / 2.530 / 2.809  1.028 / 1.101 / 1.222   0            14 to 17
    clk_core_logic, ungated             8,768  2.734 / 2.876 / 2.971  1.185 / 1.248 / 1.305   0            19 to 20
    clk_core_metric_0                     260  3.084 / 3.108 / 3.162  1.309 / 1.320 / 1.348  11            22
    clk_core_backpointer_1                328  3.160 / 3.192 / 3.235  1.355 / 1.370 / 1.390  11            22
    clk_core_metric_1                     260  3.524 / 3.565 / 3.627  1.505 / 1.524 / 1.554  14            25
    clk_core_backpointer_0                328  3.562 / 3.591 / 3.662  1.531 / 1.544 / 1.578  14            25

(min / mean / max). The earliest registers are line-buffer row registers behind the clock
gates of slots 1 and 9 (for example ``u_line_buffer/gen_slot[1].gen_half[0].half_row[5]``,
2.359 ns, at 2464, 491 um): the logic tap beside the port, three tree buffers, the gate
``u_line_buffer/gen_slot[1].gen_half[0].u_clock_gate/u_gate``, then eight levels of the
gated net's own tree. Each gated net gets a tree of its own, built apart from the tap's,
so its registers are not balanced against the ungated ones, which sit two to six levels
deeper. The latest are the read-data and read-index registers of backpointer macros 0 and 1
and of metric bank 1 (``u_bp_store/gen_macro[0].u_read/index[1]``, 3.662 ns, at 1164, 2026
um): fourteen ``sg13g2_buf_16`` of the trunk from the port to the macro field's east edge
and along it, the channel's tap, then nine tree levels. The channels fed from the trunk's far ends (metric 1,
backpointer 0) take three trunk buffers more than the two near its join (metric 0,
backpointer 1), about 0.4 ns at the slow corner. So the spread is the trunk, which the logic
tap beside the port does not have (the channels' means lie 0.23 to 0.72 ns after the
ungated logic registers'), plus the gated trees' shallower depth (0.35 ns on the means).

No path needs it. Among the 3,909 register-to-register paths of ``clk_core`` that end at the
2,000 worst setup endpoints of each path group at the slow corner, one would miss with its
clock skew taken away, and that by 0.004 ns (a line-buffer row-slot copy into
``u_line_buffer/gen_lane[3].metric_q[59]``, +0.032 ns of skew inside the logic tap's tree).
None of the 3,664 worst hold paths at the fast corner would miss. The spread between the
taps works against the design's worst paths instead, the traceback step of the known risks::

    path (slow corner)                                                               slack    skew     without skew
    u_bp_store/gen_macro[7].u_sram/rdata_q[11] to u_traceback/read_doppler_late[27]   +0.034  -0.341   +0.375
    u_traceback/stage_range[19] to u_bp_store/gen_macro[7].u_sram/u_macro/A_ADDR[7]   +0.066  -0.392   +0.459
    u_bp_store/gen_macro[0].u_sram/rdata_q[61] to u_traceback/read_doppler_late[14]   +0.104  -0.727   +0.831

The read half launches from a channel tap and is caught on the logic tap, and the address
half is caught at a backpointer macro whose clock pin was moved up its channel's tree to
arrive ahead of its read registers (``flow/sram_clocks.tcl``). The one skew that the
specification asks for, each SRAM clock no later than its read registers, lies inside each
channel's tree. The paths that gain most from skew are the macros' own reads into their
registers (``A_DOUT[62]`` to ``rdata_q[62]`` of metric bank 0 macro 1, +0.672 ns of skew,
+1.303 ns of slack, +0.630 ns without it).

What was not run
----------------

* Only the first ECO round ran, and only on this base route. The second round, which
  ``make signoff`` runs on the first's routed database, and a whole ``make signoff`` with
  these changes were not run.
* Of sign-off only the timing group ran on ``ecopc``. The hold at ``smp_in`` above is our
  own session's figure, not sign-off's.
* The slow corner's checks after the repair and after the route (``FLW-0996``,
  ``FLW-0997``) passed on ``ecopc``. Neither has met a miss on a real database, only on a
  four-flop netlist, where the check found one on an output and one on an input.
* The final report of this run's second round, which release 1.0's 1.72% came from, had
  not been written. The first round's (1.71% and 1.83% at 332 mW) was read instead.
* The insertion spread was read on the base route, not on the second round's final
  database that release 1.0 signed off (it was not yet written), and with the ECO's
  extraction rather than the views' SPEF that the integration notes used. The ECO rounds
  add no cell to ``clk_core``'s tree.
