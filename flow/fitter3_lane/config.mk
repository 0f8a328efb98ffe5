# ---------------------------------------------------------------
# config.mk : three-lane derivative's lane layout settings
# ---------------------------------------------------------------
# The two-lane lane's settings and scripts at the derivative's own
# outline. Unit order, pin edges and SRAM rows stay as in that lane.
include $(PROJECT_ROOT)/flow/fitter_lane/config.mk

export DESIGN_NAME     = fitter3_lane
export DESIGN_NICKNAME = fitter3_lane

export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/fitter3_lane/synth/fitter3_lane.v

# The flow's constraints with the margins of
# constraints/fitter3_lane_flow_margins.sdc
export SDC_FILE            = $(FLOW_BUILD)/fitter3_lane_flow.sdc

# ===============================================================
# Route
# ===============================================================
# Sign-off's antenna check read one net into an SRAM's BIST address pin
# above the limit where the router's own check passed it, so this lane's
# antennas are repaired with a margin after the routed timing repair
export ANTENNA_RATIO_MARGIN = 30
