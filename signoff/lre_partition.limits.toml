# Arno-LRE partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 120000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.87
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.4
fakeregfile_128x64 = 1.2
fakeram_256x64 = 1.4

[[goal]]
figure = "bench_kmer_rate_permille"
min = 650

# Outline at RTL freeze: the partition core at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 40400
