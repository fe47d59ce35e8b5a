# Register power of a signed-off layout as its power check computed it, then
# with D and QN held, then with the clock pin stopped as well.
# env: GATING_SIGNOFF (a whole sign-off run's folder), GATING_OUT

set signoff $::env(GATING_SIGNOFF)
set power_dir $signoff/power

# the power check's own libraries, layout, parasitics and activity
set script [open $power_dir/power.tcl]
set text [read $script]
close $script
foreach name {libs odb spef annotate} {
  if {![regexp -line "^set ::so::$name (.*)$" $text -> value]} {
    puts "GATING POWER FAIL no $name in $power_dir/power.tcl"
    exit 1
  }
  regsub {^\[list (.*)\]$} $value {\1} value
  set $name [eval list $value]
}
namespace eval ::so {}

foreach lib $libs { read_liberty $lib }
read_db [lindex $odb 0]
set spef [lindex $spef 0]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
source [lindex $annotate 0]

set scene [sta::cmd_scene]
set registers {}
foreach inst [sta::network_leaf_instances] {
  if {[regexp {^(SDF|DFF)} [get_property $inst ref_name]]} { lappend registers $inst }
}
puts "registers [llength $registers] [clock format [clock seconds]]"

proc internal {inst scene} { lindex [sta::instance_power $inst $scene] 0 }

# as signed off
set rows {}
foreach inst $registers {
  set clock [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  lappend rows [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    [get_property $clock slew_max_rise] [get_property $clock slew_max_fall] \
    [lindex [get_property $clock activity] 0] {*}[sta::instance_power $inst $scene]]
}

puts "signed-off power read [clock format [clock seconds]]"

# data held: D and QN keep their share of time high, with no transition. The
# duties are read before any is set, since each change starts the
# propagation of activity anew.
set duties {}
foreach inst $registers {
  foreach pin [get_pins -of_objects $inst -filter "lib_pin_name == D || lib_pin_name == QN"] {
    lappend duties $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $duties { sta::set_power_pin_activity $pin 0 $duty }
set held {}
foreach inst $registers { lappend held [internal $inst $scene] }

puts "held power read [clock format [clock seconds]]"

# clock held as well
set duties {}
foreach inst $registers {
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
  lappend duties $pin [lindex [get_property $pin activity] 1]
}
foreach {pin duty} $duties { sta::set_power_pin_activity $pin 0 $duty }
set stopped {}
foreach inst $registers { lappend stopped [internal $inst $scene] }

set out [open $::env(GATING_OUT) w]
puts $out "instance\tcell\tclk_slew_rise_ns\tclk_slew_fall_ns\tclk_toggles_per_s\tinternal_w\tswitching_w\tleakage_w\ttotal_w\theld_internal_w\tstopped_internal_w"
foreach row $rows one $held two $stopped {
  puts $out [join [concat $row [list $one $two]] \t]
}
close $out
puts "GATING POWER DONE [llength $rows] registers"
