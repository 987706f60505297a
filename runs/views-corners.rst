Hand-off views at sign-off's capacitance scale
==============================================

Sign-off times the slow corner on maximum RC and the fast corner on minimum RC. With the
flow's extraction rules that is the nominal SPEF with ``*C_UNIT 1.12 PF`` at slow and
``0.88 PF`` at fast, and the ECO stage has read the same copies since runs E4 to E7. The
views did not. ``make views`` extracted one nominal ``tbd.spef`` and wrote the slow, typical
and fast models and boundary SDCs from it, so the slow views were short of the signed-off
block and the fast ones long.

Fix
---

The scales and the procedure that writes a corner's copy of a SPEF moved from
``flow/eco.tcl`` into ``flow/spef_corners.tcl``, which the ECO stage and the views both
source. ``make views`` now writes ``tbd_slow.spef``, ``tbd_typ.spef`` and ``tbd_fast.spef``
from the nominal extraction, and each corner's model and boundary SDCs read their own
corner's copy, one corner a session as before. Resistance stays nominal, as in sign-off and
in the fitted wire values. The models name their SPEF in the library's ``comment``, and the
boundary SDCs name their corner and SPEF in their first line.

``scripts/check_views.py`` now takes the scales from ``flow/spef_corners.tcl`` and fails a
model or boundary SDC whose SPEF's ``*C_UNIT`` is not its corner's scale, or that was built
on placement estimates. A slow model written by the new ``timing_model.tcl`` from the
nominal SPEF of the database below fails it::

    FAIL tbd_slow.lib: the slow corner is built on tbd.spef at *C_UNIT 1 PF, where sign-off scales it to 1.12 PF
    check_views FAIL: 1 disagreement among tbd.lef, tbd_slow.lib, tbd_typ.lib, tbd_fast.lib

The same models written from the corner copies pass::

    check_views PASS: tbd.lef, tbd_slow.lib, tbd_typ.lib, tbd_fast.lib, tbd_func_boundary_slow.sdc, [...]
    agree with the 557 ports of tbd in rtl/tbd.v, outline 3478.08 x 2328.72 um, 2 supply pins,
    parasitics at sign-off's scale (tbd_fast.spef 0.88 PF, tbd_slow.spef 1.12 PF, tbd_typ.spef 1 PF)

Figures
-------

Both sets of views were written on 4 threads from run S14's base variant, its
``5_route.odb`` taken through the flow's finish stage (``do-finish``) to ``6_final.odb`` in
a build of its own. The views of main's flow read one nominal SPEF, and the new views read
the corner copies of that same extraction. Clock-to-output arcs are the models'
``rising_edge`` tables at the functional SDC's load of 10 fF, fastest and slowest edge over
the group's pins. Insertion delays are the means from the boundary SDCs' first lines (the
shift mode gives the same).

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Nominal SPEF (ns)
     - Corner SPEF (ns)
   * - ``smp_out`` clock to output
     - slow
     - 2.012 to 2.378
     - 2.042 to 2.436
   * -
     - fast
     - 0.915 to 1.065
     - 0.901 to 1.040
   * - ``rpt_*`` clock to output
     - slow
     - 2.886 to 3.224
     - 2.941 to 3.306
   * -
     - fast
     - 1.362 to 1.503
     - 1.332 to 1.462
   * - ``reg_*`` clock to output
     - slow
     - 1.510 to 2.310
     - 1.529 to 2.413
   * -
     - fast
     - 0.702 to 1.020
     - 0.691 to 0.976
   * - ``clk_core`` insertion, mean
     - slow
     - 2.707
     - 2.794
   * -
     - fast
     - 1.254
     - 1.214
   * - ``clk_smp`` insertion, mean
     - slow
     - 1.881
     - 1.931
   * -
     - fast
     - 0.893
     - 0.867
   * - ``clk_reg`` insertion, mean
     - slow
     - 1.251
     - 1.284
   * -
     - fast
     - 0.570
     - 0.555

Over all 253 outputs, the slow model's arcs moved 0.019 to 0.145 ns later and the fast
model's 0.011 to 0.071 ns earlier. The typical views are the same to the digit. The new
insertion means equal those that the ECO stage's first round printed on the same route at
both corners (``ECO budget clk_core slow: ... mean 2.794 ns``, ``fast: ... mean 1.214 ns``,
and 1.931 and 0.867 ns for ``clk_smp``, 1.284 and 0.555 ns for ``clk_reg``).

The ECO stage's extraction step with the shared procedure was run on a copy of the same
``5_route.odb`` (4 threads). Its ``ECO`` lines are identical to those of S14's own first
round, which ran the procedure from inside ``flow/eco.tcl`` (setup WNS -0.146 ns at slow,
hold WNS -0.150 ns at fast).

Not checked: the views of a signed-off database (``eco2``) and a top timed against them.
The flat SDC (``tbd_func.sdc``) still resolves its reference registers on placement
estimates at the slow corner, as before.
