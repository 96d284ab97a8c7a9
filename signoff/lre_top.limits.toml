# Arno-LRE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 64000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.87

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.87
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.port]]
name = "s_axis_read_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "m_axis_hap_*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x256 = 4.0
fakeram_256x64 = 1.4

[[goal]]
figure = "bench_kmer_rate_permille"
min = 650

# Outline at RTL freeze: four partition cores at 62% starting utilization in a 5:1 strip
[[goal]]
figure = "die_area_um2"
max = 224700
