# Before detailed routing

# Fill and decap go in ahead of the router, which then sees the decap cells'
# M1 shapes. Put in after routing, they can break spacing to its wires.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
