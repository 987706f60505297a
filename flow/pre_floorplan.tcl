# SCAN INPUTS
# The scan flops leave synthesis with their scan inputs tied low. They float from here until
# the chains are stitched, so the tie cells are not multiplied to one per pin.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  foreach pin {SCE SCD} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $iterm disconnect
    if {[llength [$net getITerms]] == 1} {
      set tie [[lindex [$net getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$tie getMaster] getName]] && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
    }
  }
}

# the area that sets the outline, kept for the floorplan check
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
odb::dbDoubleProperty_create $block tbd_floorplan_area_um2 $area
utl::info FLW 951 [format "design area at floorplan %.0f um2" $area]
