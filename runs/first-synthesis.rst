First synthesis
===============

The full RTL (eight lanes) was synthesized for the slow corner in three ways. The first
was a plain Yosys ``synth`` and ``abc -liberty`` without scan, as a size check. The other
two are the project's flow (``make synth``), with the scan flops that it maps in synthesis.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flops
     - Standard-cell area (mm2)
     - With macros (mm2)
   * - Yosys, plain ABC, no scan
     - 59,536
     - 14,914
     - 1.33
     - 3.73
   * - flow, ABC area script (run P1)
     - 149,407
     - 15,105
     - 2.11
     - 4.51
   * - flow, ABC delay script (run P3)
     - 87,665
     - 15,105
     - 1.88
     - 4.28
   * - flow, muxes mapped first, ABC area script (run P6)
     - 79,184
     - 15,292
     - 1.70
     - 4.11

ABC's scripts took the window-select mux trees apart into NAND gates and added 50,000
buffers. Mapping the two-input muxes to ``sg13g2_mux2_1`` ahead of ABC (``flow/mux_map.v``)
brought the line buffer from 99,000 cells and 1.40 mm2 to 34,800 cells and 0.81 mm2. In
run P6 the units are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (mm2)
   * - line buffer and window select
     - 34,820
     - 0.81
   * - threshold unit and candidate queue
     - 16,373
     - 0.35
   * - register file
     - 6,001
     - 0.11
   * - traceback
     - 3,883
     - 0.08
   * - report queue
     - 2,594
     - 0.05
   * - eight lanes
     - 8 x 1,058
     - 0.14
   * - rest (input stage, stores, port, sample registers)
     - about 7,000
     - 0.16

Scan flops alone take 0.97 mm2 (15,292 at 63.5 um2), against 0.69 mm2 in the plan's
estimate for 10,800. The flops above the estimate are the 16-burst candidate queue
(3,008), which the second review's isolated-target case made necessary, and the report
queue.

Lanes
-----

``LANES`` stays at 8. The count is 79,184 cells against the plan's 30,000, and four lanes
would not come nearer: the window select does not shrink with fewer lanes (each lane then
chooses from more columns), and neither do the line buffer, the queues or the register
file, which together are over 60,000 cells. Four lanes would remove about 4,200 lane cells
and double the map time to 2,048 cycles. The count stays under the sign-off ceiling of
1.5 times the specification's 60,000 cells. The miss against the planned 30,000 placed
cells is listed as open in ``signoff/pending``.

Outline
-------

From 4.11 mm2 of cells and macros at 52% utilization and 1.5:1 the flow makes a core of
7.88 mm2 (about 3.44 x 2.29 mm) inside a die of 3.47 x 2.32 mm. The macro stack (8 x 191.34 um) takes 1,531 um
of the core height, which leaves about 760 um for the channels. The outline is not frozen
yet, because the RTL is not frozen.
