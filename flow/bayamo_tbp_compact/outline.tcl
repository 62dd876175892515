# The outline takes the frozen netlist's cell area with scan twins
# (12,066 um2) and the macros (9,244 um2) at 70% and 3:2, on the base's grid
# of 2.16 um in height and 0.432 um in width. It is the largest core on that
# grid whose die stays within 32,000 um2.
set grid_x 0.432
set core_space 2.16
set core_width 213.408
set core_height 142.56

# The band along the west edge holds the QM and AXI4-Lite registers, the
# report arbiter, the register file and the resets.
set west_band 20.0
