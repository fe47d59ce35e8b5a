# Filler and decap cells go in before detailed routing, so that the router
# sees their metal. They come after the grid's global connection, so their
# supply pins are tied here.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
