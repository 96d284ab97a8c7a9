# lre_top sign-off configuration, bridge-reset ECO on release 1.2's routed top with the early-drop partition
include = "signoff/lre_top.limits.toml"
design = "designs/lre_top_bridge_reset.json"

# The patched RTL's synthesis is the reference for equivalence.
[files]
synth = "build/eco/bridge_reset/lre_top/synth.v"
def = "build/eco/bridge_reset/lre_top/bridge_reset.def"
gds = "build/eco/bridge_reset/lre_top/lre_top.gds"

# Release 1.2's routed top, whose DEF is release 1.1's
# The ECO adds three flops, which count the cycles since the bridge's acknowledge rose, on a clock leaf
# of the bridge. It frees no gate, and the fill that it takes out beside the new cells is not a start
# cell to the check.
[frozen]
start = "build/lre_top/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_apb_bridge.answer_age[0]$_DFFE_PP_", "u_apb_bridge.answer_age[1]$_DFFE_PP_", "u_apb_bridge.answer_age[2]$_DFFE_PP_"]
reason = "the ECO adds gates and three scan flops in place of fill around the bridge's response and acknowledge registers and moves and removes no start cell; the three flops are the new sinks of the clock tree, on the leaf of the bridge's response error flop, and join its scan chain after it"

# ECO targets
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/lre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lre_top.sdc"]

# Functional ports keep their func budgets in shift
[[timing.port]]
name = "s_axis_read_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "m_axis_hap_*"
modes = ["shift"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "asynchronous reset pins, each met by a two-flop reset synchronizer in its own domain"

# APB bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "the four-phase handshake's request and acknowledge, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_address", "u_apb_bridge.held_write", "u_apb_bridge.held_write_data", "u_apb_bridge.held_strobe"]
to = ["u_apb_bridge.access_address", "u_apb_bridge.access_write", "u_apb_bridge.access_write_data", "u_apb_bridge.access_strobe"]
reason = "held in apb_clk from the request's rise until the acknowledge returns, and taken in core_clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_data", "u_apb_bridge.response_error"]
to = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "written in core_clk as the acknowledge rises, or by a core reset within seven core_clk cycles of that rise, and otherwise held until the next rise, which waits for the request to fall and rise again, also across a core reset, since the acknowledge then falls only with the request; taken in apb_clk only on the synchronized acknowledge while the request is high, which is two apb_clk periods after the rise at the earliest, so the response has settled for more than 10 ns when it is taken"

# Scan inputs
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part0.scan_in"]
modes = ["func"]
reason = "the core chains enter u_part0 straight from the scan_in ports, which func leaves untimed; with scan_en held at 0 the partition's scan flops take D, so nothing from scan_in is captured, and shift times these pins against core_clk"

# Memories, with the project's models; the partition's are listed here too
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Hardened partition, four copies of the ECO's
# The partition's verdict is its ECO configuration's, not release 1.1's run under build/signoff/lre_partition.
[[macro]]
name = "lre_partition"
lef = "build/eco/early_drop/lre_partition/lre_partition.lef"
gds = "build/eco/early_drop/lre_partition/lre_partition.gds"
lib = { slow = "build/eco/early_drop/lre_partition/lre_partition_slow.lib", typical = "build/eco/early_drop/lre_partition/lre_partition_typical.lib", fast = "build/eco/early_drop/lre_partition/lre_partition_fast.lib" }
report = "build/signoff/lre_partition_early_drop/report.json"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are swapped in and stitched during layout; until then the RTL leaves scan_in unread and ties scan_out low"

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch that passes data on the falling edge, so that the next segment, clocked later, takes it a half cycle on; they are transparent only in shift"

# Ports that the logic does not read or that carry a constant
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pstrb[1]", "apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers sit on word addresses, every writable field lies in byte 0, and the slave starts its handshake in the setup phase and answers no earlier than the third apb_clk edge, so the access phase has always begun"

[[allow]]
what = "constant_output"
names = ["m_axis_hap_tkeep[0]", "m_axis_hap_tkeep[1]", "m_axis_hap_tkeep[2]", "m_axis_hap_tkeep[3]"]
reason = "every result beat carries at least its first word, so that word's four bytes are always kept"

# Committed top views of release 1.3, refreshed by make bridge-reset-refresh-views
[[rebuilt]]
committed = "views/bridge_reset/lre_top/lre_top*"
built = "build/eco/bridge_reset/views/lre_top/lre_top*"

# Faults of the project's own checks on the ECO's files
# A withdrawn cell of each family, swapped into the ECO's top DEF for a cell with the same pins, fails
# make bridge-reset-check-cells. The copy holds only part of the layouts, so nothing is remade there.
[[fault]]
name = "withdrawn_complex_gate"
build = "sed -i '0,/ OA211x2_ASAP7_75t_R /s// AOI211x1_ASAP7_75t_R /' build/eco/bridge_reset/lre_top/bridge_reset.def"
command = "make bridge-reset-check-cells -o build/eco/bridge_reset/lre_top/synth.v -o build/eco/bridge_reset/lre_top/lre_top.v -o build/eco/bridge_reset/lre_top/lre_top.pg.v -o build/eco/bridge_reset/lre_top/bridge_reset.def"
says = "FAIL withdrawn: AOI211x1_ASAP7_75t_R x1"
needs = ["build/eco/bridge_reset/lre_top/synth.v", "build/eco/bridge_reset/lre_top/lre_top.v", "build/eco/bridge_reset/lre_top/lre_top.pg.v"]

[[fault]]
name = "withdrawn_x1_scan_flop"
build = "sed -i '0,/ SDFHx2_ASAP7_75t_R /s// SDFHx1_ASAP7_75t_R /' build/eco/bridge_reset/lre_top/bridge_reset.def"
command = "make bridge-reset-check-cells -o build/eco/bridge_reset/lre_top/synth.v -o build/eco/bridge_reset/lre_top/lre_top.v -o build/eco/bridge_reset/lre_top/lre_top.pg.v -o build/eco/bridge_reset/lre_top/bridge_reset.def"
says = "FAIL withdrawn: SDFHx1_ASAP7_75t_R x1"
needs = ["build/eco/bridge_reset/lre_top/synth.v", "build/eco/bridge_reset/lre_top/lre_top.v", "build/eco/bridge_reset/lre_top/lre_top.pg.v"]

# A partition off R0, and a channel 0.5 um wider than the specification's 12 um, in the ECO's top DEF
[[fault]]
name = "partition_mirrored"
build = "python3 tests/faults/move_partition.py build/eco/bridge_reset/lre_top/bridge_reset.def u_part1 --orient FN"
command = "make bridge-reset-check-floorplan -o build/eco/bridge_reset/lre_top/bridge_reset.def -o build/eco/early_drop/lre_partition/lre_partition.lef"
says = "u_part1 is FN, expected N"
needs = ["build/eco/early_drop/lre_partition/lre_partition.lef"]

[[fault]]
name = "channel_too_wide"
build = "python3 tests/faults/move_partition.py build/eco/bridge_reset/lre_top/bridge_reset.def u_part3 --east 0.5"
command = "make bridge-reset-check-floorplan -o build/eco/bridge_reset/lre_top/bridge_reset.def -o build/eco/early_drop/lre_partition/lre_partition.lef"
says = "channel u_part2 to u_part3 is 12.500 um"
needs = ["build/eco/early_drop/lre_partition/lre_partition.lef"]
