# From the tree on, repairs time every mode at both corners. The constraints
# are read again once the tree is built, so that port budgets follow it.
set ::clock_tree_built 1
set constraint_dir [file dirname $::env(FLOW_SDC)]

set_mode func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

foreach mode {shift capture} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  read_sdc -mode $mode [file join $constraint_dir $mode.sdc]
  set_propagated_clock [all_clocks]
}
set_mode func
