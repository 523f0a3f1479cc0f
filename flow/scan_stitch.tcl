# Scan chains

set block [ord::get_db_block]
set chain_count 8

# Trace a clock pin back to its port, through gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# Find the scan flops of each clock domain
set domains [dict create core_clk {} axil_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 930 "scan: [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}
set total 0
dict for {clock flops} $domains { incr total [llength $flops] }

# Share the chains between the domains so that the longest and shortest chains stay nearest the mean
set core_flops [llength [dict get $domains core_clk]]
set axil_flops [llength [dict get $domains axil_clk]]
set mean [expr {double($total) / $chain_count}]
set best_spread inf
for {set axil_chains 1} {$axil_chains < $chain_count} {incr axil_chains} {
  set core_length [expr {ceil($core_flops / double($chain_count - $axil_chains))}]
  set axil_length [expr {ceil($axil_flops / double($axil_chains))}]
  set spread [expr {max(abs($core_length - $mean), abs($axil_length - $mean))}]
  if {$spread < $best_spread} {
    set best_spread $spread
    set shares [dict create core_clk [expr {$chain_count - $axil_chains}] axil_clk $axil_chains]
  }
}

# Find the chain end that drives each e_scan_out bit
proc chain_end {block index} {
  set net [[$block findBTerm "e_scan_out\[$index\]"] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { utl::error FLW 931 "scan: e_scan_out\[$index\] has no driver" }
    set inst [$driver getInst]
    if {[string match {u_scan_end*} [$inst getName]]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
}

# Cut each domain into strips by height, and walk each strip west to east in columns
set column_width 50000
set index 0
dict for {clock flops} $domains {
  set chains [dict get $shares $clock]
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  for {set strip 0} {$strip < $chains} {incr strip} {
    set first [expr {$strip * $count / $chains}]
    set last [expr {($strip + 1) * $count / $chains - 1}]
    set members [lrange $flops $first $last]
    set keyed {}
    foreach member $members {
      lassign $member inst x y
      set column [expr {$x / $column_width}]
      set along [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $column $along $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

    # Stitch from the chain's input net to the chain end's D pin
    set tail [chain_end $block $index]
    set data [$tail findITerm D]
    set net [$data getNet]
    $data disconnect
    foreach entry $ordered {
      set inst [lindex $entry 2]
      [$inst findITerm SCD] connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
        $output connect $net
      }
    }
    $data connect $net
    puts "scan: chain $index on $clock, [llength $ordered] flops, ends at [$tail getName]"
    incr index
  }
}
