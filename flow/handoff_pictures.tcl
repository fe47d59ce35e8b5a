foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
foreach liberty $::env(PICTURE_LIBS) {
  read_liberty $liberty
}
read_sdc $::env(PICTURE_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr { double([$die xMin]) / $dbu }]
set die_y0 [expr { double([$die yMin]) / $dbu }]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMax]) / $dbu }]
# room on the west for the labels of its pins
set area [list [expr { $die_x0 - 54 }] [expr { $die_y0 - 10 }] [expr { $die_x1 + 4 }] [expr { $die_y1 + 16 }]]

# select takes glob patterns, so a whole name is escaped
proc exact { name } {
  return [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
}

# The tree of one clock port in the functional mode: every net from the port
# to the registers, and the cells that pass the clock on.
proc clock_tree { port } {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set queue [list [get_nets [exact [$root getName]]]]
  set nets {}
  set cells {}
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if { [dict exists $nets $name] } {
      continue
    }
    dict set nets $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if { ![sta::is_clock $pin] } {
        continue
      }
      set cell [get_cells -of_objects $pin]
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if { [sta::is_clock $output] } {
          dict set cells [get_full_name $cell] 1
          lappend queue [get_nets -of_objects $output]
        }
      }
    }
  }
  return [list [dict keys $nets] [dict keys $cells]]
}

set trees {}
foreach clock $::env(PICTURE_CLOCKS) {
  dict set trees $clock [clock_tree $clock]
  puts "$clock tree: [llength [lindex [dict get $trees $clock] 0]] nets, [llength [lindex [dict get $trees $clock] 1]] cells"
}

# pin groups, each drawn as a label beside its stretch of the edge
set pin_groups {
  "DFI data" {dfi_rddata\\[* dfi_wrdata\\[*}
  "DFI command, mclk" {dfi_* mclk}
  "mesh data" {mesh_rret_data\\[* mesh_wdata_data\\[*}
  "mesh control, fclk" {mesh_* fclk}
  "APB, pclk, resets" {apb_* pclk pclk_rst_n mclk_rst_n}
  "test, tclk" {test_* tclk fclk_rst_n}
}
set placed {}
set pin_labels {}
set edge_labels [dict create south {} north {} west {}]
foreach {label patterns} $pin_groups {
  set low {}
  set high {}
  foreach port [$block getBTerms] {
    set name [$port getName]
    if { [dict exists $placed $name] } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        dict set placed $name 1
        foreach pin [$port getBPins] {
          foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side [expr { [$box xMin] <= [$die xMin] ? "west" : ([$box yMin] <= [$die yMin] ? "south" : "north") }]
            set along [expr { $side eq "west" ? [$box yMin] : [$box xMin] }]
            set low [expr { $low eq "" ? $along : min($low, $along) }]
            set high [expr { $high eq "" ? $along : max($high, $along) }]
          }
        }
        break
      }
    }
  }
  if { $low eq "" } {
    error "no port matches the pin group $label"
  }
  set low [expr { double($low) / $dbu }]
  set high [expr { double($high) / $dbu }]
  set text [format "%s (%s) %.1f-%.1f" $label $layer $low $high]
  set middle [expr { ($low + $high) / 2 }]
  # a label within 70 um of an earlier one on its edge goes a line further
  # out, since the mesh control pins lie among the mesh data pins
  set offset 2
  foreach earlier [dict get $edge_labels $side] {
    if { abs($earlier - $middle) < 70 } {
      incr offset 5
    }
  }
  dict lappend edge_labels $side $middle
  switch $side {
    south { lappend pin_labels [list $middle [expr { $die_y0 - $offset }] "top center" $text] }
    north { lappend pin_labels [list $middle [expr { $die_y1 + $offset }] "bottom center" $text] }
    west { lappend pin_labels [list [expr { $die_x0 - 1 }] $middle "right center" $text] }
  }
}

proc dim_layout { } {
  gui::clear_highlights -1
  gui::clear_labels
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
}

proc pictures { } {
  global area die_x0 die_y1 pin_labels trees

  # layout: macro groups, channels and pin groups
  dim_layout
  select -type Inst -name {u_command_path.u_row_predictor.*u_macro} -highlight 2
  select -type Inst -name {u_read_buffer.*u_macro} -highlight 0
  select -type Inst -name {u_write_buffer.*u_macro} -highlight 1
  foreach label $pin_labels {
    lassign $label x y anchor text
    add_label -position [list $x $y] -anchor $anchor -color white -size 14 $text
  }
  add_label -position [list $die_x0 [expr { $die_y1 + 10 }]] -anchor "bottom left" -color white -size 14 \
    "SRAMs: row predictor (cyan), read buffer (green), write buffer (yellow)"
  save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_DIR)/layout_large.png

  # each clock tree over the cells
  dict for {clock tree} $trees {
    lassign $tree nets cells
    dim_layout
    gui::set_display_controls "Instances/StdCells/*" visible false
    foreach net $nets {
      select -type Net -name [exact $net] -highlight 4
    }
    foreach cell $cells {
      select -type Inst -name [exact $cell] -highlight 5
    }
    add_label -position [list $die_x0 [expr { $die_y1 + 4 }]] -anchor "bottom left" -color white -size 14 \
      "$clock tree: [llength $cells] cells (olive), [llength $nets] nets (red)"
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_DIR)/clock_tree_$clock.png
  }
}
gui::show pictures false
