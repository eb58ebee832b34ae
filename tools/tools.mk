# Tool invocations

THREADS ?= 4

# Synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route, one Tcl script a stage
PLACE_AND_ROUTE = laypnr -exit

# The timing ECO stage's repair and wiring check, which use laypnr's own commands
export ECO_HOOK = tools/eco_hook.tcl

# The detailed route and the extraction of routed wires, with laypnr's own options
export ROUTE_HOOK = tools/route_hook.tcl

# Pictures, which laypnr does not draw
LAYOUT_VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
