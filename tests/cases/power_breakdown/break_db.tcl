# the clock pin of one metric macro left open, so that the workload must fail on the netlist
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_metric_store/* [$inst getName]]} continue
  [$inst findITerm A_CLK] disconnect
  puts "A_CLK of [$inst getName] disconnected"
  break
}
write_db $::env(TARGET_DB)
