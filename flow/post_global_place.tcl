# After global placement

# Release the combiner region, so that repair and legalization see no fence
set block [ord::get_db_block]
foreach group [$block getGroups] {
  puts "regions: releasing [$group getName] with [llength [$group getInsts]] cells"
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# Add the spare cells ahead of the scan chains, which take in their flops
source $::env(FLOW_SCRIPTS)/spares.tcl

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
