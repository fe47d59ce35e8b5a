read_db $::env(FLOW_STAGE_ODB)
write_def $::env(FLOW_STAGE_DEF)

# netlist of the stage for the equivalence check
if { [info exists ::env(FLOW_STAGE_NETLIST)] } {
  write_verilog $::env(FLOW_STAGE_NETLIST)
}
