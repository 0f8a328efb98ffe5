# ---------------------------------------------------------------
# post_cts.tcl : port budgets moved to the built tree, then repair
# ---------------------------------------------------------------
# The port delays count from the mean clock arrival at the registers, which
# is known only once the tree is built. SDC_FILE is unset by this step, so
# the level's SDC comes under a name of its own.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)

repair_timing_helper
detailed_placement
