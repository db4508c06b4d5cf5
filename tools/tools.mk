# Tool command lines

THREADS := 8

# Synthesis: a Tcl script, with the output folder and the RTL files as its words
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Place and route: OpenROAD's Tcl, one script a stage
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Simulation and equivalence
SIM = poppy sim
EQUIV = eqcheck --config

# Options that only the place-and-route tool knows, which the layout scripts read
PNR_OPTIONS = tools/pnr_options.tcl

# Synthesis figures of each unit, for the specification's unit table
.PHONY: synth-units
synth-units:
	tools/synth_units.sh
