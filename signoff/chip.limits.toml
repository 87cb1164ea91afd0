kind = "block"
kit = "asap7"
cells = 106000

# the top's share of the static drop, the partitions keep the rest
[limits]
ir_drop_pct = 4

[timing]
max_delay_ns = 0.75

[[timing.clock]]
name = "*"
period_ns = 0.75
uncertainty_ns = [0.01, 0.02]

# the coders' divided clock in the half mode
[[timing.clock]]
name = "clk_half"
modes = ["half"]
period_ns = 1.5
uncertainty_ns = [0.01, 0.02]

# every chip pin is registered at the top, so the outside and the top get half a period each
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["core_sync"]
reason = "asynchronous reset pin, asserted at once and released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_coder_n"]
to = ["coder_sync"]
reason = "asynchronous reset pin of the coders, asserted at once and released through its own two-stage synchronizer"
