# The outline is fixed at RTL freeze. It came from the frozen netlist's cell
# area with scan twins (12,066 um2) and the macros (9,244 um2) at 62% and 3:2,
# in whole multiples of 2.16 um (8 rows) in height, so that macros flush with
# the top edge sit on the M4 track grid, and of 0.432 um in width.
set grid_x 0.432
set core_space 2.16
set core_width 227.232
set core_height 151.2

# The band along the west edge holds the QM and AXI4-Lite registers, the
# report arbiter, the register file and the resets.
set west_band 20.0
