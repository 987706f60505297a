# INPUTS
foreach name {RC_DB RC_RULES RC_SEGMENTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "fit_layer_rc: $name is not set"
    exit 1
  }
}
foreach name {RC_DB RC_RULES} {
  if {![file readable $::env($name)]} {
    puts "fit_layer_rc: $name $::env($name) can't be read"
    exit 1
  }
}

read_db $::env(RC_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A placed database has no routed wires, and OpenRCX would then extract nothing without a
# word, so the fit stops here instead of writing zero per unit length.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "fit_layer_rc: $::env(RC_DB) holds no routed wires"
  exit 1
}
puts "fit_layer_rc: $routed routed nets in $::env(RC_DB)"

# CUT RESISTANCES AS AT SIGN-OFF
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cuts {
  [$tech findLayer $layer] setResistance $ohms
}

# EXTRACTION
# One resistor per wire shape, so that each segment's R and C belong to one layer.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES) -max_res 0 -no_merge_via_res

# SEGMENTS BY NET AND LAYER
# Rows hold a net's wire length (um), resistance (ohm), ground and total capacitance (fF) on
# one layer, or its count of vias on one cut layer.
set out [open $::env(RC_SEGMENTS) w]
puts $out "net,type,layer,length,resistance,ground,total"
set written 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue

  set sums [dict create]
  set vias [dict create]
  foreach rseg [$net getRSegs] {
    set shape [$wire getShape [$rseg getShapeId]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
          dict incr vias [$layer getName]
        }
      }
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
    dict update sums $layer entry {
      if {![info exists entry]} { set entry {0 0 0 0} }
      lassign $entry sum_length sum_resistance sum_ground sum_total
      set entry [list [expr {$sum_length + $length}] \
        [expr {$sum_resistance + [$rseg getResistance 0]}] \
        [expr {$sum_ground + [$rseg getGroundCapacitance 0]}] \
        [expr {$sum_total + [$rseg getTotalCapacitance 0]}]]
    }
  }

  set name [string map {, ;} [$net getName]]
  set kind [string tolower $type]
  dict for {layer entry} $sums {
    puts $out [format "%s,%s,%s,%.4f,%.4f,%.6e,%.6e" $name $kind $layer {*}$entry]
  }
  dict for {layer count} $vias {
    puts $out "$name,$kind,$layer,$count,0,0,0"
  }
  incr written
}
close $out
puts "fit_layer_rc: $written nets written to $::env(RC_SEGMENTS)"
