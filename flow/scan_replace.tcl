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

# Keep the SRAMs' BIST enable register a plain flop
# bist_enable_delayed drives A_BIST_EN of all five SRAMs. In a chain it takes
# shift data, so the macros would switch in and out of BIST mode while the
# shifted enables make accesses, which their datasheet forbids in the cycle
# before and the cycle after A_BIST_EN changes. On trial d1 the gate-level
# bench stopped on that rule in its scan shift (test=resets). As a plain flop
# it takes bist_en, which the tester holds, in every mode.
set bist_enable {}
foreach inst [$block getInsts] {
  if {[string match {bist_enable_delayed*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend bist_enable $inst
  }
}
if {[llength $bist_enable] != 1} {
  utl::error FLW 921 "scan: found [llength $bist_enable] BIST enable registers (bist_enable_delayed), not 1"
}
foreach inst $bist_enable {
  $inst setDoNotTouch 1
  lappend kept $inst
}
puts "scan: [[lindex $bist_enable 0] getName] stays out of the chains"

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
