# The delay cells are freed for hold repair only, so the steps that buffer
# for slew, ports and setup leave them out. The stock floorplan step applies
# no don't-use list of its own.
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(HOLD_ONLY_CELLS)]
