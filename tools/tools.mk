# ---------------------------------------------------------------
# tools.mk : tool commands behind the flow's generic steps
# ---------------------------------------------------------------

# ===============================================================
# Executables
# ===============================================================
SYNTH_EXE := /usr/local/bin/gatesyn
PNR_EXE   := /usr/local/bin/laypnr
SIM_EXE   := /usr/local/bin/poppy
EQUIV_EXE := /usr/local/bin/eqcheck

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# ===============================================================
# Synthesis
# ===============================================================
# The synthesis script reads its inputs from SYNTH_* variables
SYNTH_RUN := $(SYNTH_EXE) $(TOOLS_DIR)synth.tcl

# ===============================================================
# Place and route
# ===============================================================
# The stock flow takes the router's command line unchanged
export OPENROAD_EXE := $(PNR_EXE)

# One session of the P&R tool on a script, for views and reports
PNR_RUN := $(PNR_EXE) -no_init -exit

# Hook after detailed routing, with the tool's own routed repair
export PNR_POST_ROUTE_HOOK := $(abspath $(TOOLS_DIR))/hooks/post_route.tcl

# Layer range of single nets, for the flow's own long chains
export PNR_NET_LAYERS_HOOK := $(abspath $(TOOLS_DIR))/hooks/net_layers.tcl

# ===============================================================
# Simulation and equivalence
# ===============================================================
SIM_RUN   := $(SIM_EXE) sim
EQUIV_RUN := $(EQUIV_EXE) --config

# A dump holds unpacked arrays, such as register files, only on request
SIM_VCD_ARRAYS := +vcd_arrays

# Proofs of both levels against the RTL: make equiv-lane, equiv-top
include $(TOOLS_DIR)equiv.mk
