# In shift mode tclk reaches both fast trees through their controllers'
# test gates, and the tester's port budgets count from the mean tclk arrival
# over every register. The tree builder balances mclk and fclk each on its
# own, so under tclk one tree can arrive tens of picoseconds after the other,
# and hold repair then pads every port path into the later tree with delay
# cells that cost three times as much at the slow corner. Buffers are put
# ahead of the earlier tree's test gate until the two means agree at the fast
# corner, where hold is judged.
set block [ord::get_db_block]
set ::balance_scene shift_fast
set balance_cell BUFx4_ASAP7_75t_L
set balance_limit 6

proc tree_registers { root } {
  set found {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [regexp {^BUFx} [$master getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output != "NULL" } {
          lappend pending $output
        }
      } elseif { ![$master isBlock] && [[$iterm getMTerm] getName] == "CLK" } {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

# mean tclk arrival over a sample of a tree's registers, midway between early and late
proc tclk_mean { pins } {
  set total 0.0
  set count 0
  set step [expr { max(1, [llength $pins] / 400) }]
  for { set index 0 } { $index < [llength $pins] } { incr index $step } {
    set pin [get_pins [lindex $pins $index]]
    with_output_to_variable text [list report_arrival -scene $::balance_scene -digits 3 $pin]
    set at [string first "(tclk ^) r " $text]
    if { $at < 0 } {
      continue
    }
    if { [scan [string range $text [expr { $at + 11 }] end] %f:%f early late] == 2 } {
      set total [expr { $total + ($early + $late) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 941 "no tclk arrival found in $::balance_scene"
  }
  return [expr { $total / $count }]
}

set registers [dict create]
foreach domain {mclk fclk} {
  set combine [$block findInst "u_${domain}_controller.u_combine.u_cell"]
  dict set registers $domain [tree_registers [[$combine findITerm Y] getNet]]
}

set inserted 0
set last_gap {}
while { 1 } {
  set means [dict create]
  foreach domain {mclk fclk} {
    dict set means $domain [tclk_mean [dict get $registers $domain]]
  }
  set gap [expr { [dict get $means fclk] - [dict get $means mclk] }]
  utl::info FLW 942 [format "tclk mean arrival at %s: mclk %.1f, fclk %.1f ps" $::balance_scene \
    [dict get $means mclk] [dict get $means fclk]]
  set early [expr { $gap > 0 ? "mclk" : "fclk" }]

  # stop once another buffer would overshoot by more than it corrects
  if { $last_gap != {} && ($last_gap * $gap <= 0) } {
    if { abs($gap) > abs($last_gap) } {
      utl::info FLW 943 "last buffer overshoots, removed"
      set buffer [$block findInst "tclk_balance_$inserted"]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if { [$iterm getInst] != $buffer } {
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr inserted -1
      estimate_parasitics -placement
    }
    break
  }
  if { $inserted >= $balance_limit } {
    utl::warn FLW 944 "tclk trees still $gap ps apart after $inserted buffers"
    break
  }
  set last_gap $gap

  # one buffer between the tclk net and the earlier tree's test gate
  incr inserted
  set gate [$block findInst "u_${early}_controller.u_test_gate.u_cell"]
  set clock_pin [$gate findITerm CLK]
  set source [$clock_pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $balance_cell] "tclk_balance_$inserted"]
  set net [odb::dbNet_create $block "tclk_balance_net_$inserted"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  set box [$gate getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}
utl::info FLW 945 "$inserted tclk balance buffers"
global_connect
detailed_placement
estimate_parasitics -placement
