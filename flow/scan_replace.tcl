# Scan replacement

set block [ord::get_db_block]

# Keep the feedthrough stages and the chain ends as plain flops
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isSequential]} continue
  if {[regexp {^u_[^/.]*_stage} $name]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
puts "scan: [llength $kept] flops stay out of the chains"

scan_replace

foreach inst $kept { $inst setDoNotTouch 0 }

# Drive every scan enable from the registered scan enable
set scan_enable {}
foreach inst [$block getInsts] {
  if {[string match {u_scan_enable_stage*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set scan_enable [[$inst findITerm Q] getNet]
  }
}
if {$scan_enable eq "" || $scan_enable eq "NULL"} {
  utl::error FLW 920 "scan: no registered scan enable (u_scan_enable_stage)"
}
set replaced 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
  $pin connect $scan_enable
  incr replaced
}
puts "scan: $replaced scan flops enabled by [$scan_enable getName]"
