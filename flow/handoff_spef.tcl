read_db $::env(HANDOFF_ODB)
source [file join [file dirname [info script]] handoff_names.tcl]

extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_SPEF)
