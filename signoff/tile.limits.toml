kind = "block"
kit = "asap7"
cells = 18000

# the partition's share of the static drop, the chip top keeps the rest
[limits]
ir_drop_pct = 1

[[timing.clock]]
name = "*"
period_ns = 0.75
uncertainty_ns = [0.01, 0.02]

[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
