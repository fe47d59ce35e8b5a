foreach liberty $::env(HANDOFF_LIBS) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)
source [file join [file dirname [info script]] handoff_names.tcl]
read_spef $::env(HANDOFF_SPEF)

# Port delays refer to the register nearest the mean clock arrival of the
# built tree, which the SDC finds only with the tree and its wires in place.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -map_hpins $::env(HANDOFF_WRITTEN_SDC)
