foreach liberty $::env(HANDOFF_LIBS) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)
source [file join [file dirname [info script]] handoff_names.tcl]

# parasitics of this corner
extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the built tree, so the SDC is read as it is
# after clock tree synthesis. Its copy has no port drivers, because the
# driving cell would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name hooghly_mcs_$::env(HANDOFF_CORNER) -cell_name hooghly_mcs $::env(HANDOFF_LIBERTY)
