# Tool commands

THREADS ?= 8

# Synthesis: script, then the output folder
SYNTHESIZE = gatesyn tools/synth.tcl

# Place and route: one stage script a call
PLACE_AND_ROUTE = laypnr -exit

# Pictures and own layout checks run in plain OpenROAD
OPENROAD = openroad -no_init -exit

# Simulator: file list, then plusargs
SIMULATE = poppy sim --top plb_tb

# Equivalence of a netlist with the RTL
EQUIVALENCE = eqcheck --config

# Four-state reset check on the RTL: file list, then plusargs
SIMULATE_XCHECK = poppy sim --threads $(THREADS) --seed 1 --top plb_xcheck_tb -f

# Scan shift on the netlist, cell timing off: file list last
SIMULATE_SCAN = poppy sim --threads $(THREADS) --seed 1 -nospecify --top plb_scan_tb -f

# Final netlist against the RTL: script, run folder, budget in seconds
# The checker refuses paths through symbolic links, so it runs in the real folder of build/.
CHECK_EQUIVALENCE = tools/equivalence.sh
EQUIVALENCE_DIR ?= $(shell realpath -m build)/equivalence
EQUIVALENCE_WALL ?= 300
