Run records
===========

Every run below is a flow run of ``tbd`` to the stage named, at the slow corner with
ideal clocks and wires estimated from placement, read by ``make report-placed`` (P7 to P9 by ``make place-repair``). None has
reached clock tree synthesis or routing yet, so hold is the fast corner's estimate before
any hold repair, and overflow and DRC counts do not exist yet. The RTL commit is the RTL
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

Records:

- ``first-synthesis.rst``: cell count, area and outline at the first synthesis, and the
  lane count set from them.
- ``placement-timing.rst``: runs P1 to P8, the worst path of each and the RTL and flow
  change that followed.
- ``traceback-step.rst``: run P9, the traceback step kept inside the macro field, which
  brings placed clk_core timing within its target.
