kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

# CLOCKS

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.21818]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["clk_core", "clk_smp"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS

[[timing.port]]
name = ["ref_*", "hdr_*"]
modes = ["func"]
input_pct = [0.0, 35.75]
output_pct = [0.0, 35.75]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_pct = [0.0, 49.5]

[[timing.port]]
name = ["out_*"]
load_ff = 30

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT

[[goal]]
figure = "bench_cycles_per_symbol"
max = 8.0

# OUTLINE
# The derivative's outline goal with the spare cells counted (release 1.3).

[[goal]]
figure = "die_area_um2"
max = 3863000

# POWER
# At the workload, 7% below release 1.3's 204.5 mW in each revision.

[[goal]]
figure = "power_mw"
max = 190.0
