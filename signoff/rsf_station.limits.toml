# Cistern-RSF station partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000

[limits]
ir_drop_pct = 0.8              # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.84
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
