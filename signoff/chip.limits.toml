kind = "block"
kit = "asap7"
cells = 106000

[timing]
max_delay_ns = 0.75

[[timing.clock]]
name = "*"
period_ns = 0.75
uncertainty_ns = [0.01, 0.02]

# every chip pin is registered at the top, so the outside and the top get half a period each
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_coder_n"]
reason = "asynchronous reset pins, each synchronized in its own domain"
