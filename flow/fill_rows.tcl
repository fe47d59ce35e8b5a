# Filler and decap cells go in before detailed routing, so that the router
# sees their metal.
filler_placement $::env(FILL_CELLS)
check_placement
