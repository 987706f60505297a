# LIBRARIES
# One corner alone, since with several corners loaded the fast model took the slow corner's
# clock-to-output delays.
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $::env(VIEWS_DB)

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
if {$::env(VIEWS_PARASITICS) eq "placement"} {
  source $::env(VIEWS_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
} else {
  read_spef $::env(VIEWS_PARASITICS)
  set parasitics "parasitics from [file tail $::env(VIEWS_PARASITICS)]"
}
set_propagated_clock [all_clocks]

# MODEL
# The draft takes its own library name, so that the finished model can be read back below.
set block [ord::get_db_block]
set library_name [$block getName]_$::env(VIEWS_CORNER)
set draft $::env(VIEWS_LIB).draft
write_timing_model -library_name ${library_name}_draft -cell_name [$block getName] $draft
set file [open $draft]
set text [read $file]
close $file
file delete $draft
if {[regsub {^library \([^)]*\)} $text "library ($library_name)" text] != 1} {
  utl::error FLW 940 "no library group in the timing model"
}

# The library's comment names the database and the parasitics, so that check_views can hold
# each corner's model to its corner's capacitance scale.
if {[regsub {\n  comment\s*: "";} $text "\n  comment : \"[file tail $::env(VIEWS_DB)] with $parasitics\";" text] != 1} {
  utl::error FLW 939 "no comment in the timing model's library group"
}

# AREA
# The model gives the sum of the cell areas, but integration needs the block's outline.
set die [$block getDieArea]
set area [format %.6f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
if {[regsub {\n    area : [^\n]*\n} $text "\n    area : $area;\n" text] != 1} {
  utl::error FLW 941 "no cell area in the timing model"
}

# SUPPLY PINS
# The model writes the supply ports as untimed inputs. They become pg_pins at the corner's voltage.
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
  utl::error FLW 942 "no nominal voltage in the timing model"
}
set voltage_maps {}
set pg_pins {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  regsub "\n    pin\\(\"$name\"\\) \\{\[^\{\}\]*\\}" $text "" text
  lappend voltage_maps "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
  lappend pg_pins "    pg_pin (\"$name\") {" "      voltage_name : $name;" \
    "      pg_type : [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}];" "    }"
}
if {[regsub {\n(  nom_voltage[^\n]*\n)} $text "\n\\1[join $voltage_maps \n]\n" text] != 1 ||
    [regsub {\n(    is_macro_cell : true;\n)} $text "\n\\1[join $pg_pins \n]\n" text] != 1} {
  utl::error FLW 943 "the timing model has no place for the supply pins"
}

set file [open $::env(VIEWS_LIB) w]
puts -nonewline $file $text
close $file

# read back, so that a malformed model stops here
read_liberty $::env(VIEWS_LIB)
puts "timing model $library_name: area $area um2, supplies at $voltage V"
