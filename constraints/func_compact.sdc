# Bayamo-TBP compact level, functional mode (ps, fF)

# The compact level is laid out for the revised top-level floorplan, so it
# meets the after-ECO budgets with the released clocks, derates and port
# groups.
source [file join [file dirname [info script]] func_eco.sdc]
