# Team tools for each step of the flow (see tools/README.rst)

SYNTHESIZE = gatesyn tools/synth.tcl
ROUTER = laypnr -exit
export ROUTED_REPAIR := tools/routed_repair.tcl
export HOLD_REPAIR := tools/hold_repair.tcl
export CLOCK_TREE_REPAIR := tools/clock_tree_repair.tcl
export EXTRACT_ARGS := -for_timing
