# Lihir-ADM bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.5

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: the partition's standard cells and macros at 53%
# of the core give 16,970 um2 (187.00 by 90.75 um on the frozen layout);
# the die adds a 0.27 um margin row at the north and south edges.
[[goal]]
figure = "die_area_um2"
max = 17080
