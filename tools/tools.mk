# Tool invocations

THREADS ?= 4

# Synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route, one Tcl script a stage
PLACE_AND_ROUTE = laypnr -exit

# Pictures, which laypnr does not draw
LAYOUT_VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash
