# The rows are filled ahead of detailed routing, so that the router keeps clear of the
# decap cells' metal, which breaks Metal1 spacing when they are put in after it. The decap
# cells carry the active area that the density rules ask for.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
