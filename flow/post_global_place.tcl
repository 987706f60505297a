# The scan chains start and end at the scan ports' buffers, so those come first, and the scan
# enable is complete only once the chains are stitched.
source [file dirname [info script]]/port_buffers.tcl
source [file dirname [info script]]/read_registers.tcl
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/fanout_trees.tcl

# REGIONS
# The regions have placed their units. They go now: the detailed placer keeps every other cell
# out of a region, so repair and clock buffers among a unit's cells could not be legalized.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# the new buffers onto the supply nets
global_connect
