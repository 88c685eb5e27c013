# Tool commands

# Synthesis: gatesyn with the project's script
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = $(shell gatesyn --version 2>/dev/null | head -n 1)

# Floorplan, placement and routing: laypnr, which runs OpenROAD scripts
ROUTER = laypnr -exit
ROUTER_VERSION = $(shell laypnr -version 2>/dev/null | head -n 1)

# Simulation and equivalence
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# Log lines that mean a constraint named nothing: the router's timer and the synthesis SDC reader
CONSTRAINT_MISSES = not found|does nothing|SDC-002
