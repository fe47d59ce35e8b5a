source $::env(FLOW_DIR)/setup_dont_use.tcl

# macro clock pins off their nets until the tree stands
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] != "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 930 "[llength $::macro_clock_pins] macro clock pins taken off the clock nets"
