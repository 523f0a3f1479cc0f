# Names as the SPEF writes them

# Drop the escape before a divider in flat names, or put it back
# The tree builder names its cells and nets after a gated net with an escaped
# divider (clkbuf_0_u_axil_chain\/ar_forward_clk), while the SPEF writes the
# divider bare, as it does for every other flat name. SDF needs the escape.
proc spef_names_bare {} {
  set ::spef_names_renamed {}
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] < 0} continue
    $object rename [string map {"\\/" "/"} $name]
    lappend ::spef_names_renamed $object $name
  }
  puts "spef_names: [expr {[llength $::spef_names_renamed] / 2}] cells and nets renamed to the SPEF's form"
}

proc spef_names_restore {} {
  foreach {object name} $::spef_names_renamed { $object rename $name }
  set ::spef_names_renamed {}
}
