# lre_top sign-off configuration
include = "signoff/lre_top.limits.toml"
design = "design.json"

[files]
synth = "build/lre_top/synth.v"
def = "build/lre_top/route.def"
gds = "build/lre_top/lre_top.gds"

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

# Hardened partition, four copies
[[macro]]
name = "lre_partition"
lef = "build/lre_partition/lre_partition.lef"
gds = "build/lre_partition/lre_partition.gds"
lib = { slow = "build/lre_partition/lre_partition_slow.lib", typical = "build/lre_partition/lre_partition_typical.lib", fast = "build/lre_partition/lre_partition_fast.lib" }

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
