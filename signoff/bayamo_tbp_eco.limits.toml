# Bayamo-TBP ECO revision: the after-ECO port budgets, which bind ahead of the
# base limits that the configuration includes after this file
kind = "block"
kit = "asap7"

[[timing.port]]
name = ["phy*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["dma*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# The requirement's limit on changed cells: at most 2% of the base's own
# 87,881 standard cells, rounded down (1,757), added, resized or moved. The
# bound follows the routed base that the ECO starts from, as make eco-check
# computes it. The frozen check counts a cell that is both moved and resized
# once for each, so this sum is never below the count of changed cells.
[[goal]]
figure = "changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1757
