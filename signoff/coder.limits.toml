kind = "block"
kit = "asap7"
cells = 12000

# the partition's share of the static drop, the chip top keeps the rest
[limits]
ir_drop_pct = 1

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "*"
period_ns = 0.75
uncertainty_ns = [0.01, 0.02]

# every port is registered at the boundary, so the top and the coder get half a period each
[[timing.port]]
name = "*"
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
