# CLOCK FANOUT
# The tree builder can leave a small tap's root driving every branch of its lowest level
# (run S2: the east sample register's root drove 32 buffers, against the kit's fanout limit of
# 8 on clocks too). Such a driver gets one more level of buffers, each taking up to eight of
# its loads in order of x.
set block [ord::get_db_block]
set clock_buffer sg13g2_buf_16
set split_nets 0

foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [lindex [[$iterm getInst] getLocation] 0] $iterm]
    }
  }
  if {[llength $loads] <= 8} continue

  set loads [lsort -integer -index 0 $loads]
  set name [$net getName]
  set group 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set pins {}
    set x 0
    set y 0
    set members [lrange $loads $first [expr {$first + 7}]]
    foreach entry $members {
      set iterm [lindex $entry 1]
      set inst [$iterm getInst]
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $members]
    insert_buffer -buffer_cell $clock_buffer -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
      -buffer_name clkfan_${name}_$group -net_name clkfan_${name}_${group}_net
    incr group
  }
  utl::info FLW 957 "$name: [llength $loads] loads split under $group buffers"
  incr split_nets
}
utl::info FLW 958 "$split_nets clock nets over a fanout of 8 split"
