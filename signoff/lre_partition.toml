# lre_partition sign-off configuration
include = "signoff/lre_partition.limits.toml"
design = "designs/lre_partition.json"

[files]
synth = "build/lre_partition/synth.v"
def = "build/lre_partition/route.def"
gds = "build/lre_partition/lre_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/lre_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lre_partition.sdc"]

# Port budgets from the top's floorplan and register slices, derived in constraints/lre_partition.sdc
[[timing.port]]
name = "base_*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "hap_*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 0.40]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.2]

# Memories, with the project's models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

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

# Committed views of the top for the chip's integration, refreshed by make refresh-views
[[rebuilt]]
committed = "views/lre_top/lre_top*"
built = "build/views/lre_top/lre_top*"
