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
