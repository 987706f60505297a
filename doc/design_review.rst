Design review
=============

The plan was reviewed before design work, against the requirements alone, by working
concrete cases through it. A second set of cases came later from a reading of the plan
and the requirements. Each fault below was shown with a failing case. The table gives the
fix and the bench run or flow run that covers it. Bench runs are named by their
``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Candidates of map n (row 511) and map n+1 (row 0) start out of map order, so four
       single-port backpointer macros get two reads in one cycle and a report carries a
       wrong track. A map-m candidate started just before map m+3 reads macro m-5 while it
       is written.
     - Candidates start in decision order from one queue. A candidate of map m is dropped
       at the first backpointer write of map m+2.
     - ``boundary`` run against the model; assertions that no backpointer macro is read
       twice (in the traceback) or read and written (in the backpointer store) in one cycle,
       active in every run.
   * - R2
     - high
     - A new shift table takes effect at a dwell start while tracebacks of the previous
       dwell still run or wait, so they use the wrong shifts.
     - Shift-table copies indexed by a dwell tag carried with each candidate (three
       copies, see S3).
     - ``dwells`` run.
   * - R3
     - high
     - A one-cycle input gap at the map boundary shifts the read-ahead but not the tail
       writes, so a macro sees a read and a write in one cycle.
     - Writes go first each cycle; the loader reads whole rows and, at the boundary, only
       the half whose macros are free; two rows of line-buffer slack; the lane pipeline
       carries valid bits and never stalls.
     - ``gaps`` run (extreme shifts, random and odd gaps, map_cycles 1,024 without gaps);
       assertion in the metric store against a read and a write on one macro.
   * - R4
     - high
     - 60 um backpointer channels must carry 4 x 64 read bits plus write and address
       wires, about 336 wires against 284 tracks.
     - Nibble select beside each read-data register, four bits a macro out; channels
       about 80 um.
     - Global route of the placed design with no overflow in the backpointer channels
       (run records).
   * - R5
     - medium
     - One target's 3 x 3 cluster crosses the threshold in three lanes over five cycles,
       and one slot per lane drops a third of it with ``rpt_ready`` high.
     - Candidate queue in decision order (16 bursts, see S1).
     - ``cluster`` run: every crossing reported, no drops.
   * - R6
     - medium
     - A 16-entry table takes several register writes, and a map or dwell start between
       them makes a whole map use mixed values.
     - Shadow registers, an apply bit, a pending status bit; the switch travels with the
       first beat.
     - ``apply`` run.
   * - R7
     - medium
     - A core reset mid-map; the source resumes mid-map and the next map reads a bank
       holding parts of two maps, or uninitialized SRAM after power-on.
     - Beats are discarded until ``map_first``; the first map after reset starts a dwell;
       queues and rotation cleared; the line buffer restarts on a virtual previous map
       that no cell reads; every core region leaves reset on the same edge through its own
       release stage.
     - ``resets`` run (the map after a core reset is offered from the assertion and its first
       beat is taken at the fifth ``clk_core`` rise, and the source resumes mid-map after all
       resets); the checks of ``map_ready`` and ``rpt_valid`` after every core reset in every
       run; the four-state simulation after reset.
   * - R8
     - medium
     - With ``rpt_ready`` held low the peak workload starts no traceback, so the
       backpointer reads are missing from the power that sizes the grid.
     - ``rpt_ready`` is high one cycle in two in the workload run, which prints the
       traceback start rate.
     - ``workload`` run and the power record.
   * - R9
     - medium
     - The plan counted 0.85 mm2 of cells, but the scan flops alone take 0.69 mm2 and the
       window select adds about 0.48 mm2.
     - Estimate corrected to about 31,000 cells and 1.27 mm2; the outline follows the
       first synthesis.
     - First synthesis record (cell count and area, ``LANES`` set from it).
   * - R10
     - medium
     - Eight macro rows with the planned channels filled the 2,041 um core height with
       0.5 um to spare.
     - The stack height is a lower bound on the core height; the field is re-planned
       rather than the utilization lowered.
     - Floorplan run record and the floorplan check in CI.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - With shifts 0 and ``rpt_ready`` high, one strong target at range 100, Doppler 4
       lifts rows 97 to 103 over a threshold of 2.5 times its magnitude, seven cells a row.
       One traceback starts per row, so a 16-entry queue of single detections drops the
       target's own cell.
     - Each queue entry is one beat's burst (range, half, hit mask, eight metrics and
       backpointers), handed out in lane order; 16 bursts.
     - ``cluster`` run: the target of the case, all crossings reported, no drops.
   * - S2
     - high
     - ``rst_reg_n`` falls just before the core copies a register write into its access
       registers; the reset reaches the held address, data and write flag at different
       times, and the core writes a wrong register or value.
     - The held address, data and write flag, the core's access registers and the read data
       have no reset. Only the handshake's control flops are reset: request and acknowledge,
       and on the core side the request edge and the access flag.
     - ``resets`` run (each kind of reset swept across a transfer in steps shorter than a
       ``clk_core`` period, so every core cycle of the transfer, the access cycle included,
       meets each kind); the crossing check at sign-off.
   * - S3
     - high
     - Map m ends dwell A, map m+1 is all of dwell B, map m+2 starts dwell C. A candidate
       of map m started late still runs when m+2 starts, and two table copies then hold
       only B and C.
     - Three shift-table copies and a dwell tag modulo 3.
     - ``dwells`` run: one-map dwells, a table change at each start, a report stall that
       ends just before the second change.
   * - S4
     - medium
     - The FFT stage restarts mid-map and sends ``map_first`` at beat 0 of a new map while
       the block's beat counter is at 600; the plan does not say which one wins.
     - Framing rules in the interface: a misplaced ``map_first`` ends the map and starts a
       dwell; a missing one discards beats until the next ``map_first``, which starts a
       dwell; each fault is counted.
     - ``framing`` run.

Review of release 1.0
---------------------

Release 1.0 (ed5fd01) was read again before the power work of release 1.1. These findings
are about the release and its records rather than the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Finding
     - Fix
     - Covered by
   * - V1
     - low
     - The README names a ``v1.0`` tag, but tags do not travel with the branch, so a clone
       holds none.
     - The README's release table names each release by its commit, its ``make signoff``
       runs and its main figures, and says how to rebuild one.
     - README, Releases.
   * - V2
     - medium
     - A clean ``make signoff`` of 166112a took 5 h 54 min on another machine of the same
       kind, against S11's 3 h 56 min, so the 5 hours are not met everywhere.
     - Each release run records its stage times beside the run before it.
     - Runs S14, S15 and S16 (release 1.0.1), ``runs/signoff.rst``: all three took over the
       5 hours (S16, the shortest, 5 h 10 min), open in ``tb/pending``.
   * - V3
     - low
     - The flow's final report prints its own static drop, 1.72% at 332 mW from the flow's
       default activity, beside sign-off's 0.90% on the workload.
     - The final report leaves its drop analysis out (``PWR_NETS_VOLTAGES`` and
       ``GND_NETS_VOLTAGES`` empty in the flow's make file), on branch ``power-1.1``.
       Release 1.0.1 keeps release 1.0's flow, whose final report still prints it.
     - ECO round ``ecopc``, whose final report says the analysis is skipped
       (``runs/eco-budgets.rst``).
   * - V4
     - medium
     - Release 1.0 must stay buildable from its commit while release 1.1 changes the RTL,
       the flow and the goals.
     - Nothing of release 1.1 is needed to build ed5fd01, and the release table names it.
     - Run S10, a clean ``make signoff`` of ed5fd01.
   * - V5
     - medium
     - ``clk_core``'s insertion delay spreads from 2.281 to 3.541 ns at the slow corner, 15%
       of the period, with no record of which sinks are earliest and latest or why.
     - ``runs/eco-budgets.rst`` names them: the gated line-buffer trees are earliest, the
       backpointer channels' registers behind 14 trunk buffers latest. No path needs the
       spread, and the traceback step loses 0.34 to 0.74 ns to it.
     - Open: the spread is not narrowed yet (``tb/pending``, ``project:clock-spread``).

Defects found after release 1.0
-------------------------------

These defects were found in release 1.0 by working the interface note's rules through
inputs that it allows. The first three share one assumption: a map lasts longer than a
beat's pipeline and a traceback, so resources recycled by map or dwell count are free again
when they are reused. Framing faults cut a map to as little as one beat and break it.
Release 1.0.1 repairs all four.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - high
     - Map starts at two successive edges that both take a pending threshold table reload,
       one edge after the second, the bank that the previous map's last beat still selects.
       That beat is judged against the new thresholds.
     - Three threshold banks in rotation, so a bank is reloaded only at least three edges
       after any beat that uses it.
     - ``apply`` run, its one-beat maps that each take a table (``threshold_banks``).
   * - D2
     - high
     - Dwell starts at maps n+2, n+3 and n+4 on successive edges reload the shift-table copy
       of map n's dwell while map n's tracebacks wait or run, so its reports carry wrong
       tracks.
     - A detection of map m goes stale at the edge after the start of map m+3, and a
       traceback still running then is stopped and counted in ``DROP_STALE``. A copy is
       reloaded no earlier than that edge.
     - ``dwells`` run, its three one-beat dwells after a stall (``shift_copies``).
   * - D3
     - high
     - Maps m+1 and m+2 shorter than a traceback let map m+3 write macro m-5 while a
       traceback of map m reads it. The write wins, and the report carries another cell's
       backpointer.
     - The stale limit of D2, which stops a traceback of map m four edges before the first
       backpointer write of map m+3.
     - ``macro_reads`` run; the store's assertion that no macro is read and written in one
       cycle.
   * - D4
     - high
     - A register-port reset while the master still holds the request of an acknowledged
       read makes the port perform that read again after the release, and its acknowledge
       lands on the master's next request, whose write is never performed.
     - A served flag without reset on the ``clk_reg`` side blocks a new access until the
       master has lowered the acknowledged request.
     - ``resets`` run, a register-port reset alone and with the other resets after an
       acknowledged read (``request_resets``).
   * - D5
     - medium
     - The hand-off views are built from the nominal extraction at all three corners, while
       sign-off times the slow corner on maximum and the fast corner on minimum
       capacitance.
     - Each corner's timing model and boundary SDCs read that corner's copy of the
       extraction at sign-off's scale, one corner a session.
     - ``make views`` in run S14, checked by ``scripts/check_views.py``.

Defect found after release 1.0.1
--------------------------------

This defect was found in release 1.0.1's layout by measuring its GDS, with the macros'
layouts in it, against the technology LEF's cumulative antenna ratio, counting a driver or a
diode only from the layer on which the metal joins it. Sign-off's antenna check and the
router's ``check_antennas`` count a diffusion that joins the net on any layer, and neither
sees the metal and the gates inside the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D6
     - high
     - A macro input brings the SRAM's own Metal1 and Metal2 to its gate (the LEF gives up
       to 41% of the limit), and the channel's wires add to it on each layer below the one
       on which the driver joins. In run S16's final GDS the address pin ``A_ADDR[6]`` of
       ``u_metric_store/gen_bank[1].gen_macro[2]`` reached 243 on Metal3 against 200. A new
       route moves such a fault to another net.
     - A diode beside each macro input and beside each cell input that a macro output
       drives (``flow/macro_diodes.tcl``), added before global route, again after its
       second repair and in each ECO round for a pin whose net changed.
     - The strict antenna check (``make antenna-strict``, a step of ``make signoff``) on
       the final GDS; its small layouts in CI (``make test-antenna-strict``). Run S18's
       final GDS (release 1.0.2): no gate at a macro flagged, 7 gates on 3 nets at 200.2 to
       200.3 on Metal4 stand within 220. No single ``make signoff`` has yet passed from end
       to end with the diodes (open in ``tb/pending``).
