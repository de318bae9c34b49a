# Fill goes in before detailed routing, so that the router sees it. Plain fill only, since the kit's
# decap cells break rule M1.b.
filler_placement $::env(FILL_CELLS)
check_placement
