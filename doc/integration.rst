TBD integrator: integration notes
=================================

``tbd`` takes one magnitude map per subdwell on its north edge, sends detection reports
to the tracker from its east edge, is programmed through a register port on its south
edge, and carries the beamformer's 144-bit sample bus from its west edge to its east
edge. These notes give what the chip level must provide and what it can rely on. The
ports, registers and reports themselves are specified in the interface note, and the
function in the specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Ports timed on it
     - Port budget
   * - ``clk_core``
     - 8.333 ns (120 MHz)
     - ``map_*``, ``rpt_*``
     - 3.3 ns map input, 4.2 ns reports
   * - ``clk_smp``
     - 10 ns (100 MHz)
     - ``smp_in``, ``smp_out``
     - 4.5 ns each way
   * - ``clk_reg``
     - 40 ns (25 MHz)
     - ``reg_*``
     - 18 ns

The three clocks are mutually asynchronous and need no phase relation. No port runs on a
divided or derived clock. Budgets count from the mean clock arrival at the port
registers, because every input goes straight into a register and every output comes
straight from one. The only crossings are inside the block (the register port, in each
direction), so the chip-level constraints time each interface against its own clock
alone. Given against the clock ports instead, as in the boundary SDC, each budget moves by
the clock's insertion delay inside the block (see Hand-off views for the figures).

Resets
------

Each domain has its own active-low reset. A reset is asserted asynchronously and
released inside the block through a two-flop synchronizer on its own clock, so the chip
can drive it from any source without aligning it to a clock. The core reset then passes
one more stage in each region of the core, so the core leaves reset one ``clk_core``
cycle after its synchronizer. The release takes effect only while the clock runs, and the
minimum lengths assume that all three clocks are running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_core_n``
     - 120 ns
     - integrator, register file, core side of the register port
   * - ``rst_smp_n``
     - 30 ns
     - both sample registers
   * - ``rst_reg_n``
     - 120 ns
     - ``clk_reg`` side of the register port

The interface note (Resets) states what each port does while its reset is low and after
release. For sequencing:

* At power-up, all three resets are held low while the clocks start and for at least
  120 ns with the clocks running. They can then be released in any order.
* The resets can be asserted at any time and in any order. A core reset does not disturb
  the sample bus, and a register-port reset does not disturb map processing or reports.
* A core reset returns the tables to their reset values. Every threshold is then 0xFFFF,
  which detects nothing, and every shift entry is 0. Software must load and apply the
  tables again after each core reset.
* After a core reset the input stage discards beats until one carries ``map_first``, so
  the FFT stage need not be reset with the block. Map numbers in the reports restart at 0.

Register port
-------------

The port is a four-phase handshake of ``reg_req`` and ``reg_ack`` on ``clk_reg``, with one
access in flight. The request crosses into ``clk_core`` through a two-flop synchronizer,
the access is performed at one ``clk_core`` edge, and the acknowledge returns through a
second synchronizer. Address, write flag and write data are held in ``clk_reg`` registers
during the access and copied into ``clk_core`` registers beside the port, from which the
access is made. The read data is held in a ``clk_core`` register.

The table gives one read at the nominal frequencies. Edges of ``clk_reg`` are counted
from the edge after which the master raises ``reg_req``.

.. list-table::
   :header-rows: 1

   * - ``clk_reg`` edge
     - At the port
     - Inside the block
   * - 0
     - master drives ``reg_addr``, ``reg_write``, ``reg_wdata`` and raises ``reg_req``
     -
   * - 1
     -
     - input registers take the request
   * - 2
     -
     - address, write flag and data held; request raised toward the core
   * - 2 to 3
     -
     - request synchronized in two ``clk_core`` edges; address, write flag and data taken
       into the core at the third; the access is performed at the fourth, and the read data
       is held
   * - 3, 4
     -
     - acknowledge synchronized into ``clk_reg``
   * - 5
     - ``reg_ack`` rises, ``reg_rdata`` holds the read data
     - request dropped
   * - 6
     - master sees ``reg_ack`` and lowers ``reg_req``
     - core drops the acknowledge about two ``clk_core`` cycles after edge 5
   * - 7
     -
     - ``reg_req`` low taken; acknowledge low synchronized
   * - 8
     - ``reg_ack`` falls
     -
   * - 9
     - master sees ``reg_ack`` low and may start the next access
     -

An access therefore takes nine ``clk_reg`` cycles (360 ns) for a master that answers in
the cycle after it sees ``reg_ack``. The timing holds while four ``clk_core`` cycles fit
in one ``clk_reg`` cycle. The handshake itself works at any ratio of the two clocks, only
more slowly. A write takes the same time, and ``reg_rdata`` then keeps the data of the
last read. ``reg_rdata`` is 0 after a register-port reset.

Around a reset the port behaves as follows:

* A request that meets a core reset waits, and is performed and acknowledged after the
  release. A write performed just before the reset can be performed a second time. An
  acknowledge that was already on its way can still reach ``reg_ack`` in the first two
  ``clk_reg`` cycles of a core reset. It belongs to an access performed before the reset.
* A register-port reset clears ``reg_ack`` and ``reg_rdata``. The access in flight was
  performed in full or not at all, and it is not acknowledged. The port's input
  registers leave reset two ``clk_reg`` edges after the release and take a request from
  then on. A master that keeps ``reg_req`` high through the reset for an access it has not
  seen acknowledged gets the access performed and acknowledged after the release, which
  repeats a write that had been performed before it. A request that was acknowledged before
  the reset is not performed again, and the port waits for ``reg_req`` to fall.
* The port keeps that record in a flag without reset, which clears at any ``clk_reg`` edge
  where ``reg_req`` is 0. At power-up, ``reg_req`` must therefore be 0 at one ``clk_reg``
  edge or more while ``rst_reg_n`` is low.

Applying the tables
-------------------

The shift table and the thresholds are written into shadow registers and switched in by
the apply bits, so that no map runs with a partly written table. The procedure is:

#. Write ``THRESH[0]`` to ``THRESH[15]`` or ``SHIFT_LO`` and ``SHIFT_HI``. The shadow
   registers read back at once.
#. Write ``APPLY`` with bit 0 set for the thresholds or bit 1 set for the shift table.
#. Read ``APPLY`` until the bit is 0. Thresholds are taken at the next map start, which
   is within 1,024 ``clk_core`` cycles (8.5 us) while maps arrive at full rate. The shift
   table is taken at the next dwell start.
#. Write the shadow registers again only after the bit has cleared. The map that takes a
   table reads the shadow as it is one cycle after its first beat.

Where an access meets a map start at the same ``clk_core`` edge, a shadow write is seen
by that map, because the table is copied one edge later, and an apply write leaves the
table pending for the next map. If the
table was already pending before that edge, the map still takes it, and the apply write
keeps it pending for the next map as well. The register port is asynchronous to the
maps, so software cannot choose the map that takes a table. Once the pending bit has
cleared, ``STATUS`` [7:0] gives that map or a later one.

The last beats of the previous map keep their own thresholds, and a traceback uses the
shift table of its own dwell even after later dwells have started.

Report port
-----------

The tracker sees a valid/ready port on ``clk_core``. ``rpt_valid`` and ``rpt_data`` come
from the head of an eight-entry report queue, and ``rpt_data`` holds while ``rpt_valid``
is 1 and ``rpt_ready`` is 0. The field layout is given in the interface note (Reports).

* Reports leave in decision order (map, range, beat half, Doppler).
* Without back-pressure a report follows its threshold decision by at most 15
  ``clk_core`` cycles.
* The traceback starts at most one detection every second cycle, so a tracker that takes
  a report every second cycle never holds it back. Detections that arrive faster wait in
  the 16-entry candidate queue. When the tracker takes fewer reports, the report queue and
  then the candidate queue fill, and detections are dropped and counted in ``DROP_FULL``
  or ``DROP_STALE`` as the interface note (Detections and drops) states. The map input
  keeps its full rate in every case.
* A core reset empties the queues, and reports not yet taken are lost.
* Once traffic has stopped and the queues are empty, ``DETECTIONS`` equals ``REPORTS``
  plus ``DROP_FULL`` plus ``DROP_STALE``.

Sample bus
----------

``smp_out`` repeats ``smp_in`` exactly two ``clk_smp`` cycles later, as the FFT stages
expect. One register sits at the west edge behind ``smp_in`` and one at the east edge in
front of ``smp_out``. The bus has no handshake and no valid bit. While ``rst_smp_n`` is low
``smp_out`` is 0, and after release the bus runs again with the same latency.

With the port budgets of the hand-off SDC, run S9's sign-off left 2.56 ns of setup slack
from ``smp_in`` to the west register and 4.22 ns from the east register to ``smp_out`` at
the slow corner, and at the fast corner 0.461 ns of hold slack at the west register's
inputs and 0.043 ns at ``smp_out``. The west to east hop keeps 6.33 ns of setup slack. The
ECO stage put delay cells on the bus (217 in S9) so that hold holds against either register
next to ``clk_smp``'s mean arrival; the top must still not add hold-side skew between the
block's ``clk_smp`` and the capture of ``smp_out`` in the next stage.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - as in the clock table
   * - ``shift``
     - 1
     - 1
     - all three at 40 ns (25 MHz)

* ``test_mode`` bypasses the reset synchronizers and the core's release stages, so the
  reset pins act directly on the flip-flops. The tester must hold all three resets high
  during shift.
* ``test_scan_en`` selects the scan path of every flip-flop and opens every clock gate.
* There are ten chains, each inside one clock domain: eight on ``clk_core``, one on
  ``clk_smp`` and one on ``clk_reg``. No chain ends on the first stage of a synchronizer.
* ``scan_in`` and ``scan_out`` are timed at 18 ns in shift. ``scan_out`` is 0 in the RTL
  and is driven by the chains once scan is inserted.

Supplies
--------

One supply pair, ``VDD`` and ``VSS`` at 1.2 V (1.08 V at the slow corner), for the cells and
the SRAMs alike. The block's only supply pins are ten taps on TopMetal2, each 52 x 10 um at
the die edge. The chip's grid joins the block there and nowhere else: the LEF obstructs
every layer up to TopMetal2 over the rest of the block.

.. list-table::
   :header-rows: 1

   * - Tap
     - Edge
     - x (um)
     - Current, slow corner (mA)
     - Current, typical corner (mA)
   * - ``VDD``
     - north
     - 321.80 to 373.80
     - 40.5
     - 44.7
   * - ``VSS``
     - north
     - 1,017.40 to 1,069.40
     - 52.8
     - 58.2
   * - ``VDD``
     - north
     - 1,713.00 to 1,765.00
     - 37.7
     - 41.5
   * - ``VSS``
     - north
     - 2,408.60 to 2,460.60
     - 49.2
     - 54.1
   * - ``VDD``
     - north
     - 3,104.20 to 3,156.20
     - 36.5
     - 40.1
   * - ``VSS``
     - south
     - 321.80 to 373.80
     - 35.8
     - 39.4
   * - ``VDD``
     - south
     - 1,017.40 to 1,069.40
     - 47.1
     - 51.7
   * - ``VSS``
     - south
     - 1,713.00 to 1,765.00
     - 35.5
     - 38.9
   * - ``VDD``
     - south
     - 2,408.60 to 2,460.60
     - 45.4
     - 49.7
   * - ``VSS``
     - south
     - 3,104.20 to 3,156.20
     - 33.9
     - 37.1

The currents are those of sign-off's drop analysis on run S9's final database with every
tap held at the supply, at the peak workload's power (223.7 mW at the slow corner, 273 mW at
the typical corner): 207.1 mA a rail at the slow corner and 227.6 mA at the typical corner,
each tap's share given by ``scripts/check_em.py`` from the solver's currents. The chip's
grid must carry 1.25 times these figures to each tap (at most 72.7 mA, at the north
``VSS`` tap at 3/10 of the width), and the drop that the chip's grid adds up to each tap
comes on top of the block's own. The block's own static drop is 0.89% (``VDD``) and 0.90%
(``VSS``) at the slow corner in run S9, against the specification's 1.6%.

Keep-outs
---------

* The LEF obstructs Metal1 to TopMetal2 over the whole block except at the pins, so the
  chip routes no wire and no supply strap across it. The top's TopMetal2 straps meet the
  taps at the north and south edges.
* Signal pins: ``map_*`` on Metal2 along the north edge, ``reg_*``, the resets, the
  clocks, ``test_*`` and ``scan_*`` on Metal2 along the south edge, ``rpt_*`` and
  ``smp_out`` on Metal3 along the east edge, and ``smp_in`` on Metal3 and Metal5 along the
  west edge. The chip's wires reach them from outside the block's outline.
* The core starts 15.36 um (east and west) and 15.12 um (north and south) inside the die
  edge, and the ring between them holds no cells, only the pins' wires and the grid. The
  pins and the taps reach the outline itself, so a neighbour keeps the kit's metal spacing
  from the outline on their layers.

Known limits of the views
-------------------------

* Corners: the Liberty models and boundary SDC cover slow (1.08 V, 125 C), typical
  (1.2 V, 25 C) and fast (1.32 V, -40 C) in functional mode. The shift mode has SDC only.
* The SRAMs' timing and power come from the kit's models of the macro, which are
  estimates; the macro has no silicon-correlated figures in the kit.
* The kit's extraction rules hold one nominal corner. Like sign-off, we take maximum RC at
  the slow corner and minimum RC at the fast corner as that extraction with its capacitance
  scaled by 1.12 and 0.88, and the typical corner as nominal. Every layer and the coupling
  capacitance take the same scale, and resistance stays nominal at every corner. On-chip
  variation is sign-off's 5% derate.
* The scale matters at the ports. On run S14's base database, it makes the slow model's
  clock-to-output arcs 0.02 to 0.15 ns longer and the fast model's 0.01 to 0.07 ns shorter
  than the nominal extraction gives (``smp_out`` 0.014 to 0.025 ns shorter at fast, at
  10 fF). The mean insertion delays move by 0.03 to 0.09 ns at slow and 0.02 to 0.04 ns at
  fast. Views written from the nominal extraction at every corner are therefore optimistic
  for setup at slow and for hold at fast, and ``make check-views`` rejects them.
* The power and current figures are for the peak workload of the specification, simulated
  on the netlist; the static drop does not include dynamic (switching) drop, and the solver
  models no temperature rise of the metal.
* Until the block reaches SIGNOFF PASS (see the README), the views carry the timing misses
  that the README lists; a top that reads them sees those misses inside the block's arcs.

Hand-off views
--------------

``make views`` writes the views into ``build/views/``:

* the GDS with the SRAM layouts merged;
* a LEF abstract (pins on their layers, the ten TopMetal2 taps as the only supply pins,
  obstructions over Metal1 to TopMetal2 elsewhere, antenna areas of the cells at each
  signal pin);
* Liberty models at the slow, typical and fast corners (functional mode, clocks propagated
  through the block's tree, no input driver counted), each written from its own corner's
  SPEF;
* the final netlist without fill cells;
* a SPEF for each corner (``tbd_slow.spef``, ``tbd_typ.spef``, ``tbd_fast.spef``). Each is
  the nominal extraction with sign-off's capacitance scale for that corner in its
  ``*C_UNIT`` line, so any timer that reads it applies the scale;
* SDC for ``func`` and ``shift`` in two forms, one for each way of integrating the block.

.. list-table::
   :header-rows: 1

   * - Files
     - Port delays given against
     - Used for
   * - ``tbd_func.sdc``, ``tbd_shift.sdc``
     - a register clock pin inside the block (``-reference_pin``)
     - flat timing with the netlist and the SPEF of each corner
   * - ``tbd_MODE_boundary_CORNER.sdc`` (``func`` and ``shift``, at ``slow``, ``typ`` and
       ``fast``)
     - the block's clock ports (``-clock`` alone)
     - block-level integration with the LEF and the Liberty model of the same corner

The flat SDC is the project's own, written back with every budget resolved on the final
tree. Its reference pins exist only in the flat netlist, so an abstract-level top cannot
read it.

The boundary SDC contains the same clocks on the same ports, with the case analysis,
drivers, loads, derates and the exceptions on ports. Exceptions between registers inside
the block (the register-port crossings) are left out, because those paths lie inside the
Liberty model. Every port delay is moved by the mean insertion delay L of its clock at that
corner. An input delay D becomes D + L and an output delay D becomes D - L, so that the
same external time is given from the clock edge at the port. The first lines of each file
give its corner, the database and SPEF it was measured on, and the insertion delays that it
used. ``make check-views`` holds each model and boundary SDC to the SPEF of its own corner.

A top that places the block by its LEF and times it by its Liberty model uses the boundary
SDC as follows:

* Each clock is defined at the block's clock port, where the top's own tree delivers it.
* The port delays are the block's budgets as seen at its pins. The top's paths into and
  out of the block are planned to them as given.
* The insertion delay of the block's tree is already inside the Liberty arcs (setup and
  hold at the inputs, clock to output at the outputs). The top must not add it again,
  neither by a clock latency on the block's clock pins nor by budgets taken from the
  flat SDC.

The two forms time a port path alike except at the reference register. The flat form
takes that register's own late or early clock arrival, with the 5% derate, where the
boundary form takes the mean. In run S2 after the clock tree at the slow corner, an input's
slack therefore reads 0.14 ns better and an output's 0.14 ns worse in the boundary form on
``clk_core`` (0.07 to 0.10 ns on ``clk_reg``). On ``clk_smp`` the reference register also
sits 0.25 ns from the mean, because no sample register arrives near it. Timed through
that run's slow Liberty model with the boundary SDC, the same port paths came within
0.26 ns of the boundary form on the flat netlist.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The insertion delay is the clock arrival at a register's clock pin after the edge at the
clock port, midway between early and late, with the SRAMs and clock gates left out. It
includes the delay of the SDC's driving cell (``sg13g2_buf_4``) into the clock port. It is
measured in one OpenROAD session per corner, on that corner's SPEF, since a session with
several corners mixes their latencies. The figures below are from run S18's final database
(``6_final.odb`` of the variant ``eco2``), with the corner SPEFs that its ``make views``
wrote, in functional mode, as the first lines of its boundary SDC give them. The shift
mode gives the same.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Corner
     - Mean (ns)
     - Min (ns)
     - Max (ns)
   * - ``clk_core``
     - 15,340
     - slow
     - 2.787
     - 2.324
     - 3.710
   * -
     -
     - typ
     - 1.771
     - 1.487
     - 2.354
   * -
     -
     - fast
     - 1.211
     - 1.014
     - 1.611
   * - ``clk_smp``
     - 290
     - slow
     - 1.938
     - 1.728
     - 2.119
   * -
     -
     - typ
     - 1.254
     - 1.089
     - 1.390
   * -
     -
     - fast
     - 0.871
     - 0.732
     - 0.976
   * - ``clk_reg``
     - 122
     - slow
     - 1.276
     - 1.253
     - 1.318
   * -
     -
     - typ
     - 0.807
     - 0.793
     - 0.837
   * -
     -
     - fast
     - 0.552
     - 0.542
     - 0.574

The sample domain's reset synchronizer (two registers on the ``clk_smp`` logic tap) sits
behind two delay cells that the ECO stage puts ahead of that tap: without them it arrived at
0.49 ns at the slow corner against 2.08 ns for the other ``clk_smp`` registers (run S9's
first ECO round), and with them at 1.80 ns against 2.06 ns. The east
sample registers, which drive ``smp_out``, arrive about 0.2 ns (fast corner) to 0.4 ns (slow
corner) before the west ones, which ``smp_in`` loads.
