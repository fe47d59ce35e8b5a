foreach liberty $::env(CONTROLLER_SDF_LIBS) {
  read_liberty $liberty
}
read_db $::env(CONTROLLER_SDF_ODB)
source [file join [file dirname [info script]] handoff_names.tcl]
read_spef $::env(CONTROLLER_SDF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CONTROLLER_SDF_SDC)
set_propagated_clock [all_clocks]

# The simulation takes the corner's own delays, so the OCV derates of the
# constraints are taken off.
unset_timing_derate

# Arcs that the mode's case analysis holds still, such as the buffers of
# test_mode in func, would otherwise be written as zero delays.
write_sdf -divider / -digits 2 -compute_unused_arcs -gzip $::env(CONTROLLER_SDF)
