# lre_partition sign-off configuration, early-drop ECO on release 1.1's routed partition
include = "signoff/lre_partition.limits.toml"
design = "designs/lre_partition_early_drop.json"

[files]
synth = "build/eco/early_drop/lre_partition/synth.v"
def = "build/eco/early_drop/lre_partition/early_drop.def"
gds = "build/eco/early_drop/lre_partition/lre_partition.gds"

# Release 1.1's routed partition
# The ECO frees no gate. The fill that it takes out beside the new cells is not a start cell to the
# check, so nothing is excepted.
[frozen]
start = "build/lre_partition/eco.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds 30 gates in place of fill and changes no start cell but four Vt swaps on the build count's path; the check counts no removed start cell, since fill is not one, so nothing is excepted"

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

# Committed top views of the release that this partition goes into, release 1.3's, refreshed by make
# bridge-reset-refresh-views
[[rebuilt]]
committed = "views/bridge_reset/lre_top/lre_top*"
built = "build/eco/bridge_reset/views/lre_top/lre_top*"

# Faults of the project's own checks on the ECO's files
# A withdrawn cell of each family, swapped into the ECO's netlist for a cell with the same pins, fails
# make early-drop-check-cells. The copy holds only part of the layouts, so nothing is remade there.
[[fault]]
name = "withdrawn_fractional_drive"
build = "python3 tests/faults/plant_cell.py build/eco/early_drop/lre_partition/lre_partition.v NAND2x1_ASAP7_75t_R NAND2xp5_ASAP7_75t_R"
command = "make early-drop-check-cells -o build/eco/early_drop/lre_partition/synth.v -o build/eco/early_drop/lre_partition/lre_partition.v -o build/eco/early_drop/lre_partition/lre_partition.pg.v -o build/eco/early_drop/lre_partition/early_drop.def -o build/eco/early_drop/lre_top/eco.def"
says = "FAIL withdrawn: NAND2xp5_ASAP7_75t_R x1"
needs = ["build/eco/early_drop/lre_partition/lre_partition.v", "build/eco/early_drop/lre_partition/lre_partition.pg.v", "build/eco/early_drop/lre_top/eco.def"]

[[fault]]
name = "withdrawn_majority"
build = "python3 tests/faults/plant_cell.py build/eco/early_drop/lre_partition/lre_partition.v NAND3x1_ASAP7_75t_L MAJx2_ASAP7_75t_L"
command = "make early-drop-check-cells -o build/eco/early_drop/lre_partition/synth.v -o build/eco/early_drop/lre_partition/lre_partition.v -o build/eco/early_drop/lre_partition/lre_partition.pg.v -o build/eco/early_drop/lre_partition/early_drop.def -o build/eco/early_drop/lre_top/eco.def"
says = "FAIL withdrawn: MAJx2_ASAP7_75t_L x1"
needs = ["build/eco/early_drop/lre_partition/lre_partition.v", "build/eco/early_drop/lre_partition/lre_partition.pg.v", "build/eco/early_drop/lre_top/eco.def"]

# Back-to-back updates of one edge-count entry lose their forwarding, in the patched copy. The patch is
# applied from inside the copy, because patch refuses a path through the build folder's link.
[[fault]]
name = "count_forwarding"
build = "sh -c 'patch -p1 -d build/eco/early_drop/tree < tests/faults/count_forwarding.patch'"
fails = "bench"
