read_db $::env(HANDOFF_ODB)
source [file join [file dirname [info script]] handoff_names.tcl]

# mesh tracks
# The obstructions on the chip's mesh tracks only kept the router off them,
# and the top level routes its mesh there, so they are dropped. The abstract
# keeps exact shapes, because shapes grown to merge close those tracks again.
set block [ord::get_db_block]
set die [$block getDieArea]
set opened 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == $::env(HANDOFF_MESH_LAYER)
       && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
    odb::dbObstruction_destroy $obstruction
    incr opened
  }
}
puts "opened $opened $::env(HANDOFF_MESH_LAYER) tracks for the mesh"
write_abstract_lef -bloat_factor 0 $::env(HANDOFF_LEF)

# taps, fill and decap cells stay out of the netlist
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
