# NETLIST NAMES
# Verilog keeps instances and nets in one name space, so an instance that shares its name with
# a net is renamed before the final netlist is written; Icarus and Verilator refuse the netlist
# otherwise.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] eq "NULL"} continue
  set new ${name}_cell
  while {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
    append new _
  }
  $inst rename $new
  incr renamed
}
utl::info FLW 971 "$renamed instances renamed apart from nets of the same name"
