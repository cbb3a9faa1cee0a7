# TOOLS
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Every tool runs on a fixed thread count, so that runs repeat exactly.
THREADS := 8

# SYNTHESIS
# tools/synth.tcl takes the run kind and the output folder.
SYNTH_RUN = $(SYNTHESIS) tools/synth.tcl
SYNTH_VERSION = $(SYNTHESIS) --version

# LAYOUT
# A stage script runs in a fresh session and ends it. Hooks hold the router's own commands,
# one file for each point of the flow that needs them.
LAYOUT_RUN = $(LAYOUT) -exit
LAYOUT_HOOKS := tools/hooks
LAYOUT_VERSION = $(LAYOUT) --version

# Outline, orientation and scan checks read the database in the same tool.
CHECK_RUN = $(LAYOUT) -exit

# SIMULATION
SIM_VERSION = $(SIMULATOR) --version
