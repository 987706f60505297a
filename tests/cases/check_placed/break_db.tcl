# one cell's VDD pin left floating and two macros on top of each other, for a check that must fail
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm VDD]
  if {$pin ne "NULL"} {
    $pin disconnect
    break
  }
}

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set first [lindex $macros 0]
set second [lindex $macros 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
write_db $::env(TARGET_DB)
