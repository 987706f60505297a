TBD integrator: interface
=========================

This note specifies what is seen at the ports and in the registers of ``tbd``. It is
the reference for the testbench and for the chip-level integration. All clocks are
mutually asynchronous, and every port is sampled or driven on the rising edge of the
clock named beside it. Every input is registered in its first stage and every output
comes straight from a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 120 MHz
   * - ``clk_smp``
     - in
     - 1
     -
     - south
     - sample-bus clock, 100 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - south
     - register-port clock, 25 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - south
     - sample-bus reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - south
     - register-port reset, active low
   * - ``map_valid``
     - in
     - 1
     - ``clk_core``
     - north
     - beat valid
   * - ``map_ready``
     - out
     - 1
     - ``clk_core``
     - north
     - beat accepted when high together with ``map_valid``
   * - ``map_first``
     - in
     - 1
     - ``clk_core``
     - north
     - first beat of a map
   * - ``map_restart``
     - in
     - 1
     - ``clk_core``
     - north
     - with ``map_first``: first map of a dwell
   * - ``map_data``
     - in
     - 96
     - ``clk_core``
     - north
     - eight 12-bit magnitudes
   * - ``rpt_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - report valid
   * - ``rpt_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - report taken when high together with ``rpt_valid``
   * - ``rpt_data``
     - out
     - 64
     - ``clk_core``
     - east
     - detection report
   * - ``smp_in``
     - in
     - 144
     - ``clk_smp``
     - west
     - beamformer sample bus in
   * - ``smp_out``
     - out
     - 144
     - ``clk_smp``
     - east
     - sample bus out, two cycles later
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - south
     - register request
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - south
     - register acknowledge
   * - ``reg_write``
     - in
     - 1
     - ``clk_reg``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``clk_reg``
     - south
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - south
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - south
     - read data, valid while ``reg_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 0 in function; 1 bypasses the reset synchronizers and release stages
   * - ``test_scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable; also opens every clock gate
   * - ``scan_in``
     - in
     - 10
     - per chain
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - per chain
     - south
     - scan chain outputs (0 in the RTL, driven by the chains after scan insertion)

Scan chains 0 to 7 (``scan_in[7:0]``, ``scan_out[7:0]``) hold ``clk_core`` flops, chain 8 the
``clk_smp`` flops and chain 9 the ``clk_reg`` flops.

In function mode ``test_mode`` and ``test_scan_en`` are held at 0.

Map input
---------

A map is 512 range bins by 16 Doppler bins of 12-bit unsigned magnitude, sent range-major
in 1,024 beats. Beat ``2r`` carries Doppler 0 to 7 of range ``r`` and beat ``2r+1`` carries
Doppler 8 to 15. Within a beat, Doppler ``8h+i`` lies in ``map_data[12i+11:12i]``.

A beat is transferred at a rising edge of ``clk_core`` where ``map_valid`` and
``map_ready`` are both 1. ``map_first`` and ``map_restart`` are read only with a transfer.
The source may insert gaps freely and may drop ``map_valid`` between beats. The block
keeps ``map_ready`` at 1 at full rate, so a map takes 1,024 cycles and maps may follow
each other with no gap. ``map_ready`` is 0 during a core reset and rises at the first
``clk_core`` edge after the core leaves reset (see Resets), never earlier.

Framing rules, which the block applies to every transferred beat:

* After a core reset, beats are taken and discarded until one carries ``map_first``.
* A beat with ``map_first`` starts a map. The map is the first of a dwell when
  ``map_restart`` is 1, when it is the first map after a core reset, or when it follows a
  framing fault.
* A map ends after its 1,024th beat. The next beat must carry ``map_first``.
* A beat with ``map_first`` that arrives inside a map (before its 1,024th beat) is a
  framing fault. The map in progress ends there, and the beat starts a new map, which is
  the first of a dwell.
* A beat without ``map_first`` after the end of a map is a framing fault. It is discarded,
  as are the beats that follow, until one carries ``map_first``. That map starts a dwell.
  The run counts as one fault.
* Each framing fault adds one to ``FRAMING``. Detections of a map cut short are kept and
  reported, because their tracks only use complete earlier maps.

Reports
-------

A report is transferred at a rising edge of ``clk_core`` where ``rpt_valid`` and
``rpt_ready`` are both 1. ``rpt_data`` holds while ``rpt_valid`` is 1 and ``rpt_ready`` is 0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:48
     - metric
     - accumulated metric of the detected cell
   * - 47:40
     - map
     - number of the map that holds the cell, counted from 0 after a core reset, modulo 256
   * - 39:31
     - range
     - range bin of the cell
   * - 30:27
     - doppler
     - Doppler bin of the cell
   * - 26:24
     - steps
     - number of predecessors found, 0 to 6
   * - 23:0
     - track
     - six backpointers, ``bp1`` in bits 3:0 to ``bp6`` in bits 23:20

``bp1`` is the cell's own backpointer, which points into map ``n-1``. ``bpk`` is the
backpointer of the track's cell in map ``n-k+1``. A backpointer ``b`` from 0 to 8 means the
predecessor lies at range offset ``b/3 - 1`` and Doppler offset ``b%3 - 1`` from the window
centre. The value 15 means that the track starts in that map. Once one backpointer is 15,
the rest are 15, and ``steps`` counts the backpointers before the first 15.

Reports leave in decision order: by map, then by range, then by beat half, then by Doppler.
Without contention, that is when no earlier detection is still waiting to start, a report
follows the threshold decision by at most 15 cycles. The traceback latency is counted from
the edge that registers the decision to the edge after which ``rpt_valid`` is first 1.
Detections of one beat start two cycles apart, so the detection in the third hit lane of a
beat waits four cycles behind the first two. With
``rpt_ready`` held low, reports wait in an eight-entry queue, detections wait in a
candidate queue, and detections that cannot wait are dropped and counted (see
Detections and drops).

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

#. The master sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``. They
   hold while ``reg_req`` is 1.
#. The block performs the access in the core domain and raises ``reg_ack``. After a read,
   ``reg_rdata`` holds the data while ``reg_ack`` is 1.
#. The master lowers ``reg_req``.
#. The block lowers ``reg_ack``. The master raises ``reg_req`` again only after it has seen
   ``reg_ack`` at 0.

``reg_rdata`` holds the data of the last read until the next read is acknowledged. A write
leaves it unchanged.

Only one access is in flight at a time, so accesses never meet each other. An access takes
effect at one ``clk_core`` edge, about three ``clk_reg`` cycles after ``reg_req`` rises,
and ``reg_ack`` follows about three ``clk_reg`` cycles later. The order between that edge
and map traffic is free. The rules below say what happens when they meet.

Inside the core the request passes a two-flop synchronizer. One ``clk_core`` edge after
the synchronized request rises, the address, write flag and data are taken into the core
side of the port, and the access takes effect one edge later. The acknowledge starts back
toward ``clk_reg`` at the edge of the access, with the read data already held. A read
returns the registers as they are after the edge before its access edge. ``STATUS`` and the
pending bits change at the edge of the beat that starts or ends a map or takes a table.

Registers
---------

Registers are 32-bit words at 8-bit word addresses. A read of an unlisted address returns
0, and a write to it is ignored. Bits not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x7BD0_0108
     - [31:16] block code 0x7BD0, [15:8] revision 1, [7:0] lane count ``LANES``
   * - 0x01
     - ``APPLY``
     - R/W
     - 0
     - write: [0] apply thresholds, [1] apply shift table; read: [0] thresholds pending,
       [1] shift table pending
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - [7:0] number of the last map started, [8] inside a map, [13:9] candidate queue
       entries, [17:14] report queue entries including reserved ones
   * - 0x03
     - ``DETECTIONS``
     - R/W
     - 0
     - [31:0] cells that crossed their threshold
   * - 0x04
     - ``REPORTS``
     - R/W
     - 0
     - [31:0] reports transferred
   * - 0x05
     - ``DROP_FULL``
     - R/W
     - 0
     - [31:0] detections dropped because the candidate queue was full
   * - 0x06
     - ``DROP_STALE``
     - R/W
     - 0
     - [31:0] detections dropped because their backpointers or shift table were about to be overwritten
   * - 0x07
     - ``FRAMING``
     - R/W
     - 0
     - [31:0] framing faults
   * - 0x10
     - ``SHIFT_LO``
     - R/W
     - 0
     - shadow shift entries for Doppler 0 to 7, ``s(k)`` in [4k+3:4k], two's complement
   * - 0x11
     - ``SHIFT_HI``
     - R/W
     - 0
     - shadow shift entries for Doppler 8 to 15, ``s(8+k)`` in [4k+3:4k]
   * - 0x20 + d
     - ``THRESH[d]``
     - R/W
     - 0x0000_FFFF
     - [15:0] shadow threshold of Doppler bin ``d`` (0 to 15)

The counters wrap modulo 2\ :sup:`32`. A write of any value to a counter clears it. A
counter counts at the second ``clk_core`` edge after its event: the decision for
``DETECTIONS`` and ``DROP_FULL``, the transfer for ``REPORTS``, the faulty beat for
``FRAMING``, and for ``DROP_STALE`` the edge at which the detection goes stale (see
Detections and drops), one edge later for each stale entry ahead of it in the candidate
queue. If the counter would also count in the cycle of the write, the write wins and that
count is lost.

A cell is a detection when its new metric is greater than the threshold of its Doppler
bin. A threshold of 0xFFFF therefore detects nothing, and that is the reset state.

Shadow tables and apply
~~~~~~~~~~~~~~~~~~~~~~~

Writes to ``SHIFT_LO``, ``SHIFT_HI`` and ``THRESH[d]`` change only the shadow registers,
which read back at once. A write of 1 to ``APPLY`` bit 0 or bit 1 marks that table pending.
Writing 0 to a bit changes nothing, and writing 1 to a pending table leaves it pending.

* Thresholds: the first map whose first beat is loaded into the input register at a
  ``clk_core`` edge after the edge that set the pending bit takes the shadow thresholds as
  they are just after that edge, and clears the pending bit. If the apply write and the first beat
  fall on the same edge, the map keeps the old thresholds and the table stays pending for
  the next map.
* Shift table: the same rule, but only for the first map of a dwell. A pending shift table
  waits through the other maps of the dwell.
* The table is copied from the shadow registers one edge after the map start, so a shadow
  write at the start edge itself is seen by that map. A later write is not.
* An apply write at the edge of a map start, to a table that was already pending, sets the
  pending bit again after that map has taken the table, so the next map (or dwell) takes it
  once more.
* The new values travel down the pipeline with the map's first beat. The last beats of the
  previous map, and its tracebacks, keep the values of their own map and dwell. Tracebacks
  use the shift table of the detection's dwell, even after later dwells have started.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a
two-flop reset synchronizer on the domain's clock. In the core domain every region then
has one release stage of its own (see the specification, Resets), so all core logic
leaves reset at the same edge, the third ``clk_core`` rise after ``rst_core_n`` rises (the
fourth when the pin rises too close to the first). The minimum length covers the
synchronizer and the handshake that the reset must clear. The release stages do not
lengthen it, because the pin clears them directly.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - While low
     - After release
   * - ``rst_core_n``
     - 120 ns (three ``clk_reg`` periods)
     - ``map_ready`` and ``rpt_valid`` are 0. All core state clears: registers return to
       their reset values, the candidate and report queues and running tracebacks are
       emptied. A register request is not acknowledged, except that an acknowledge already
       on its way may still raise ``reg_ack`` in the first two ``clk_reg`` cycles of the
       reset, for an access performed before it.
     - The input stage discards beats until ``map_first``. That map is map 0 and starts a
       dwell. A register request that was waiting is performed and acknowledged. A write
       that had been performed just before the reset may be performed again with the same
       address and data.
   * - ``rst_smp_n``
     - 30 ns (three ``clk_smp`` periods)
     - ``smp_out`` is 0. Both sample registers clear.
     - The bus runs again, with two cycles of latency.
   * - ``rst_reg_n``
     - 120 ns (three ``clk_reg`` periods)
     - ``reg_ack`` and ``reg_rdata`` are 0, and requests are not taken.
     - An access in flight at the reset was either performed in full or not at all, with
       the address and data of its request. It is not acknowledged. The master starts a new
       access once it sees ``reg_ack`` at 0.

The resets may be asserted in any order and at any time. A core reset does not disturb
the sample bus, and a register-port reset does not disturb map processing or reports.

Detections and drops
--------------------

Detections of one beat enter the candidate queue together as one entry (a burst), and are
started one at a time in lane order. The queue holds 16 bursts. A traceback starts at most
every second cycle, and only when a report-queue entry can be reserved for it, so a report
is never lost for want of room. An entry freed by a transfer at edge X can be reserved by a
start at edge X+2.

* A burst that finds 16 bursts in the candidate queue at the edge that would write it is
  dropped, even if the head leaves at that edge, and its detections add to ``DROP_FULL``.
* A detection of map ``m`` goes stale at the edge of the first backpointer write of map
  ``m+2`` if it has not started by then, or at the edge after the one that loads the first
  beat of map ``m+3`` if its report has not entered the report queue by then, whichever
  comes first. It is then dropped and counted in ``DROP_STALE``, and a traceback still
  running is stopped. Its track reads macros ``m-1`` to ``m-5``, which the maps from ``m+3`` on
  overwrite, and the dwell start of map ``m+3`` may reload its shift table. The second
  limit comes first only when framing faults cut maps short.
* Stale entries leave the queue head one a cycle, and no traceback starts while the head is
  stale.

Every detection is therefore reported, or counted once in ``DROP_FULL`` or ``DROP_STALE``,
and ``DETECTIONS`` equals ``REPORTS`` plus both drop counters once traffic has stopped and
the queues are empty.

Sample bus
----------

``smp_out`` repeats ``smp_in`` exactly two ``clk_smp`` cycles later: a value sampled at edge
``k`` leaves the west register at edge ``k`` and the east register at edge ``k+1``, and is
on ``smp_out`` from edge ``k+1`` to edge ``k+2``.
