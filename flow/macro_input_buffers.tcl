# One buffer for each group of macro input pins that share a net and lie
# close together, ahead of the placement's repair for the limits.
#
# The read and write buffers' write masks reach 320 macro pins a net, and each
# write-data bit 4 pins, in columns 0.096 um apart on the macros' edges. Left
# to itself, the placement's repair put a buffer of its own in front of
# nearly every one of those pins and fed them through chains of up to nine
# small buffers (R9: 716 such pins at placement, 1,098 buffers in the final
# netlist, 2.2 mW of the workload). Here the pins of a net are grouped by
# distance, so that the two macros of a pair, whose pins face one another
# across their channel, share a group, and each group of at least
# MACRO_INPUT_GROUP_MIN pins gets one buffer at its centre, sized for the
# group's load. The repair then sees nets within the limits there and
# buffers only the way from the driver to the groups.
#
# The write buffer's write masks are tied high, 640 pins on one tie net. The
# repair gave each pin a tie cell of its own (R9: 640 TIEHI cells). Here each
# macro's tied pins get one tie cell for every MACRO_TIE_FANOUT of them, the
# plan's fanout limit; a tie output has no timing arc, so no transition is
# timed on these nets. The repairs split any tie net of many pins again, so
# these nets are kept as they are.

set group_reach [expr {[info exists ::env(MACRO_INPUT_GROUP_REACH)] ? $::env(MACRO_INPUT_GROUP_REACH) : 16.0}]
set tie_fanout [expr {[info exists ::env(MACRO_TIE_FANOUT)] ? $::env(MACRO_TIE_FANOUT) : 32}]
set group_min [expr {[info exists ::env(MACRO_INPUT_GROUP_MIN)] ? $::env(MACRO_INPUT_GROUP_MIN) : 3}]

# loads up to this many pins for each size: 5 fF a pin, and the 100 ps limit
# at the slow corner with a tenth kept in hand
set group_sizes {
  4  BUFx2_ASAP7_75t_R
  12 BUFx4f_ASAP7_75t_R
  24 BUFx6f_ASAP7_75t_R
  48 BUFx10_ASAP7_75t_R
  96 BUFx16f_ASAP7_75t_R
}

proc macro_group_buffer { count sizes } {
  foreach { most cell } $sizes {
    if { $count <= $most } {
      return $cell
    }
  }
  return [lindex $sizes end]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# macro input pins by net, with their places in microns
array unset macro_pins
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm isClocked] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] eq "CLOCK" } {
      continue
    }
    set xy [$iterm getAvgXY]
    if { ![lindex $xy 0] } {
      continue
    }
    lappend macro_pins([$net getName]) \
      [list $iterm [expr {[lindex $xy 1] / double($units)}] [expr {[lindex $xy 2] / double($units)}]]
  }
}

proc macro_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

set ties 0
set tied 0
foreach net_name [lsort [array names macro_pins]] {
  set net [$block findNet $net_name]
  set driver [macro_net_driver $net]
  if { $driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set master [[$driver getInst] getMaster]
  set output [[$driver getMTerm] getName]
  array unset by_macro
  foreach pin $macro_pins($net_name) {
    lappend by_macro([[[lindex $pin 0] getInst] getName]) $pin
  }
  foreach macro [lsort [array names by_macro]] {
    set pins [lsort -real -index 2 $by_macro($macro)]
    for { set first 0 } { $first < [llength $pins] } { incr first $tie_fanout } {
      set chunk [lrange $pins $first [expr {$first + $tie_fanout - 1}]]
      set sx 0.0
      set sy 0.0
      foreach member $chunk {
        set sx [expr {$sx + [lindex $member 1]}]
        set sy [expr {$sy + [lindex $member 2]}]
      }
      set count [llength $chunk]
      set tie [odb::dbInst_create $block $master macro_tie_$ties]
      $tie setLocation [expr {round($sx / $count * $units)}] [expr {round($sy / $count * $units)}]
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block macro_tie_net_$ties]
      $tie_net setSigType SIGNAL
      [$tie findITerm $output] connect $tie_net
      foreach member $chunk {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $tie_net
      }
      set_dont_touch [get_nets [$tie_net getName]]
      incr ties
      incr tied $count
    }
  }
  unset macro_pins($net_name)
  if { [llength [$net getITerms]] == 1 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 965 "macro tie groups: $ties tie cells for $tied macro pins"

set added 0
set grouped 0
foreach net_name [lsort [array names macro_pins]] {
  set pins $macro_pins($net_name)
  if { [llength $pins] < $group_min } {
    continue
  }
  # single-link grouping: a pin joins every group within reach of it
  set groups {}
  foreach pin $pins {
    lassign $pin iterm x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        if { abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) <= $group_reach } {
          set near 1
          break
        }
      }
      if { $near } {
        set joined [concat $joined $group]
      } else {
        lappend rest $group
      }
    }
    lappend joined $pin
    set groups [concat $rest [list $joined]]
  }
  foreach group $groups {
    set count [llength $group]
    if { $count < $group_min } {
      continue
    }
    set load_pins {}
    set sx 0.0
    set sy 0.0
    foreach member $group {
      lassign $member iterm x y
      lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cell [macro_group_buffer $count $group_sizes]
    insert_buffer -buffer_cell $cell -load_pins $load_pins \
      -location [list [expr {$sx / $count}] [expr {$sy / $count}]] \
      -buffer_name macro_input_buffer_$added -net_name macro_input_net_$added
    incr added
    incr grouped $count
  }
}
utl::info FLW 964 "macro input groups: $added buffers for $grouped macro pins"
