# WIRE PARASITICS FOR ESTIMATES
# The platform's values come from small designs. On run S2's routed field OpenRCX gave
# 2.0e-4 pF/um on Metal5, against the platform's 0.86e-4, and long nets came out a third
# heavier than their global-route estimate, so repair left them underdriven. Metal3 to Metal5
# take the capacitance fitted to S2's extraction, Metal2 and the resistances stay the
# platform's. Sign-off times the slow corner on maximum RC and the fast corner on minimum
# RC, about 11% from nominal each way, and so do these estimates. The flow takes them when
# make is given LAYER_PARASITICS_FILE=flow/layer_rc.tcl. Run F10 did so, and its repair on
# global-route parasitics stalled at -4.89 ns on lane-to-metric write data, which S2 met, so
# they are not the default until that is understood.
foreach {corner scale} {slow 1.11 fast 0.89} {
  set_layer_rc -corner $corner -layer Metal1 -resistance [expr {8.54576e-3 * $scale}] -capacitance 1e-10
  set_layer_rc -corner $corner -layer Metal2 -resistance [expr {2.53519e-3 * $scale}] -capacitance [expr {1.69121e-4 * $scale}]
  set_layer_rc -corner $corner -layer Metal3 -resistance [expr {1.54329e-3 * $scale}] -capacitance [expr {2.01e-4 * $scale}]
  set_layer_rc -corner $corner -layer Metal4 -resistance [expr {6.31424e-4 * $scale}] -capacitance [expr {1.81e-4 * $scale}]
  set_layer_rc -corner $corner -layer Metal5 -resistance [expr {6.84051e-4 * $scale}] -capacitance [expr {2.01e-4 * $scale}]

  # before layers are assigned: the mean over S2's routed lengths
  set_wire_rc -corner $corner -signal -resistance [expr {2.07259e-3 * $scale}] -capacitance [expr {1.91e-4 * $scale}]
  set_wire_rc -corner $corner -clock -resistance [expr {2.48603e-3 * $scale}] -capacitance [expr {1.60e-4 * $scale}]

  set_layer_rc -corner $corner -via Via1 -resistance [expr {2.0e-3 * $scale}]
  set_layer_rc -corner $corner -via Via2 -resistance [expr {2.0e-3 * $scale}]
  set_layer_rc -corner $corner -via Via3 -resistance [expr {2.0e-3 * $scale}]
  set_layer_rc -corner $corner -via Via4 -resistance [expr {2.0e-3 * $scale}]
  set_layer_rc -corner $corner -via TopVia1 -resistance [expr {0.4e-3 * $scale}]
  set_layer_rc -corner $corner -via TopVia2 -resistance [expr {0.22e-3 * $scale}]
}
