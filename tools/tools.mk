# Team tools for each step of the flow (see tools/README.rst)

SYNTHESIZE = gatesyn tools/synth.tcl
ROUTER = laypnr -exit
