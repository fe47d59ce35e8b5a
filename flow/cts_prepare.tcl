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

# Load-enable clock gates take the place of leaf buffers. Their registers are
# moved onto the gate's clock net and the gate is taken off it, so that the
# tree builder clusters every register by location alone and builds the tree
# of release 1.2. After the tree the gates are put back, each group split by
# location across gates at the leaf level (post_cts.tcl).
set ::load_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || [string match *_controller.* [$inst getName]] } {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set clock_net [$clock_iterm getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $clock_net == "NULL" || $gated_net == "NULL" } {
    utl::error FLW 933 "clock gate [$inst getName] is not connected"
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lappend sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
    $iterm connect $clock_net
  }
  $clock_iterm disconnect
  lappend ::load_gates [list [$inst getName] [$gated_net getName] $sinks]
}
utl::info FLW 934 "[llength $::load_gates] clock gates off the clock nets, with [tcl::mathop::+ 0 {*}[lmap gate $::load_gates { llength [lindex $gate 2] }]] registers"
