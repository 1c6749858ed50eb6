# Lihir-ADM top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 4.0

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core", "clk_reg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["c0_*", "c1_*", "c2_*", "c3_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.365]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_response_bits_per_cycle"
min = 3040

[[goal]]
figure = "bench_latency_cycles"
max = 7

[[goal]]
figure = "bench_scrub_sweep_cycles"
max = 4000

# Outline at RTL freeze: the top's own standard cells at 47% of the area
# that the four partitions and the four instruction-copy macros leave give
# a 2:1 core of 416.12 by 208.06 um (86,579 um2) on the frozen layout; the
# die adds a 0.27 um margin row at the north and south edges.
[[goal]]
figure = "die_area_um2"
max = 86805
