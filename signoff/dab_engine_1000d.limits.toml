# dab_engine-1000d: the 1 GHz speed grade with the register file's commit taken only from a completed APB
# transfer, a new revision of the same block in the same outline with the function of revision 1000c and
# that mend. Every limit of the specification stands as for revision 1000: the core clock's functional
# period is 1.0 ns, so the north ports get 400 ps and the south ports 500 ps
kind = "block"
kit = "asap7"

# planned 52,000 placed cells; a ceiling at twice that, since synthesis settings alone move the count by half
cells = 104000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 6.0

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# apb clock
[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# north edge, attention unit
[[timing.port]]
name = "n_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# south edge, l2 slice
[[timing.port]]
name = "s_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# west edge, apb
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# every other port, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

# sustained sample rate against the bank bound of 32 / CHANNELS_PER_CYCLE cycles a sample
[[goal]]
figure = "bench_sample_rate_pct"
min = 97.0

# the outline of the 870 MHz revision, fixed at RTL freeze, so that the grade drops into the same slot
# of the cluster (die 404.676 x 115.830 um, core inset 2.16 um)
[[goal]]
figure = "die_area_um2"
min = 46850.0
max = 46900.0
