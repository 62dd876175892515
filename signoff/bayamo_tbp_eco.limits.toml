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
