# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis and the scan ports, which nothing loads
# until the chains are stitched. Each gets its own buffer beside the pin, like the rest.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc is_buffer {iterm} {
  return [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]
}

foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[llength [$net getITerms]] == 1 && [is_buffer [lindex [$net getITerms] 0]]} continue
  set name [$term getName]
  if {$name in $clock_ports} continue
  if {![llength [$net getITerms]] && ![string match scan_in* $name]} continue

  set box [[lindex [$term getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 5000)}]
  set label [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
  set buffer [odb::dbInst_create $block $master "port_buffer_$label"]
  set inner [odb::dbNet_create $block "${label}_buffered"]

  if {[$term getIoType] eq "INPUT"} {
    # the loads move to the buffered net
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $term disconnect
    $term connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 941 "buffer added at port $name"
}
