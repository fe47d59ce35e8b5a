# In shift mode tclk reaches the mclk and fclk trees through their
# controllers' test gates and the APB tree through its clock mux, and the
# tester's port budgets count from the mean tclk arrival over every register.
# The tree builder balances each tree on its own, so under tclk one tree can
# arrive tens of picoseconds after another, and hold repair then pads every
# port path into the later tree with delay cells that cost three times as
# much at the slow corner. Buffers are put ahead of each earlier tree's entry
# until its mean arrival meets that of the latest tree at the fast corner,
# where hold is judged.
set block [ord::get_db_block]
if { ![info exists ::balance_scene] } {
  set ::balance_scene shift_fast
}
set balance_cell BUFx4_ASAP7_75t_L
set balance_limit 16

# tree root (output of the entry cell) and entry pin of each domain under tclk
set balance_trees [dict create \
  mclk [list u_mclk_controller.u_combine.u_cell Y u_mclk_controller.u_test_gate.u_cell CLK] \
  fclk [list u_fclk_controller.u_combine.u_cell Y u_fclk_controller.u_test_gate.u_cell CLK] \
  pclk [list u_pclk_mux.u_cell Y u_pclk_mux.u_cell B1]]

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
      } elseif { [regexp {^ICG} [$master getName]] && [[$iterm getMTerm] getName] == "CLK" } {
        set output [[$inst findITerm GCLK] getNet]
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
  set scene {}
  if { $::balance_scene != "" } {
    set scene [list -scene $::balance_scene]
  }
  for { set index 0 } { $index < [llength $pins] } { incr index $step } {
    set pin [get_pins [lindex $pins $index]]
    with_output_to_variable text [list report_arrival {*}$scene -digits 3 $pin]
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
    utl::error FLW 941 "no tclk arrival found in scene '$::balance_scene'"
  }
  return [expr { $total / $count }]
}

# one buffer between the entry pin and the net that drives it
proc insert_balance_buffer { domain entry_inst entry_pin index } {
  set block [ord::get_db_block]
  set entry [$block findInst $entry_inst]
  set pin [$entry findITerm $entry_pin]
  set source [$pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_cell] "tclk_balance_${domain}_$index"]
  set net [odb::dbNet_create $block "tclk_balance_net_${domain}_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$entry getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}

proc remove_balance_buffer { domain index } {
  set block [ord::get_db_block]
  set buffer [$block findInst "tclk_balance_${domain}_$index"]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if { [$iterm getInst] != $buffer } {
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

set ::balance_cell $balance_cell
set registers [dict create]
set means [dict create]
dict for { domain tree } $balance_trees {
  lassign $tree root_inst root_pin
  set root [[[$block findInst $root_inst] findITerm $root_pin] getNet]
  dict set registers $domain [tree_registers $root]
  dict set means $domain [tclk_mean [dict get $registers $domain]]
  utl::info FLW 942 [format "tclk mean arrival at %s of %d %s registers: %.1f ps" $::balance_scene \
    [llength [dict get $registers $domain]] $domain [dict get $means $domain]]
}

# the latest tree sets the target; buffers go only ahead of the others, so it stays put
set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $means] 0]
set target [dict get $means $latest]
set total 0
dict for { domain tree } $balance_trees {
  if { $domain == $latest } {
    continue
  }
  lassign $tree root_inst root_pin entry_inst entry_pin
  set gap [expr { $target - [dict get $means $domain] }]
  set inserted 0
  while { $inserted < $balance_limit } {
    insert_balance_buffer $domain $entry_inst $entry_pin [incr inserted]
    set last_gap $gap
    set gap [expr { $target - [tclk_mean [dict get $registers $domain]] }]
    if { $gap <= 0 } {
      # stop once another buffer overshoots by more than it corrects
      if { abs($gap) > abs($last_gap) } {
        remove_balance_buffer $domain $inserted
        incr inserted -1
        set gap $last_gap
      }
      break
    }
  }
  if { $gap > 0 && $inserted == $balance_limit } {
    utl::warn FLW 944 [format "%s tree still %.1f ps ahead of %s after %d buffers" $domain $gap $latest $inserted]
  }
  utl::info FLW 943 [format "%d balance buffers ahead of the %s tree, %.1f ps from %s" $inserted $domain $gap $latest]
  incr total $inserted
}
utl::info FLW 945 "$total tclk balance buffers"
global_connect
detailed_placement
estimate_parasitics -placement
