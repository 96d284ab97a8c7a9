# Tool command lines, included by the Makefile

# Synthesis, with the script of this folder
SYNTH = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# Place and route; the layout scripts keep to OpenROAD's commands
LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS)
LAYOUT_VERSION = laypnr --version

# Simulation and equivalence
SIMULATE = poppy sim
SIMULATE_VERSION = poppy --version
EQUIVALENCE = eqcheck
EQUIVALENCE_VERSION = eqcheck --version

# Four-state run of a bench: FILES is a file list, TOP the bench module
FOURSTATE = poppy sim --seed 1 -f $(1) --top $(2)

# Netlist run of a bench on the kit's cell models, without their timing: FILES is a file list, TOP the bench module
NETLIST_SIMULATE = poppy sim --threads 4 -nospecify --seed 1 -f $(1) --top $(2)

# Cells, area and slack of a synthesis run, from the reports in its folder, as name and value lines:
# the slack on ideal clocks before repair, and the slack of each path that the layout estimate lists
SYNTH_FIGURES = { sed -nE 's/^(cells|area|worst slack|total negative slack) (-?[0-9.]+)$$/\1\t\2/p' $(1)/synth_results.txt; \
	sed -nE 's/^Path from .*, slack (-?[0-9.]+)$$/estimated slack\t\1/p' $(1)/synth_estimate.txt; }

# The layout tool heads every file it writes with a line that names it and its build. Committed
# copies of its views leave that line out.
LAYOUT_STAMP = generated-by: laypnr
