# ---------------------------------------------------------------
# synth.tcl : synthesis of one level, hierarchy kept by unit
# ---------------------------------------------------------------
set top     $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports [file dirname $netlist]

set_thread_count $::env(SYNTH_THREADS)

# ===============================================================
# Libraries
# ===============================================================
# The technology LEF gives the wire estimate. Without it the library's wire
# load model more than doubles a large block.
read_lef -tech $::env(TECH_LEF)

# Standard cells first, since the first library sets the units
read_liberty $::env(SYNTH_STDCELL_LIB)
foreach library $::env(SYNTH_MACRO_LIBS) {
    read_liberty $library
}

set_dont_use $::env(SYNTH_DONT_USE)

# ===============================================================
# Sources
# ===============================================================
foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# ===============================================================
# Policies
# ===============================================================
# Registers pair by name with the RTL, so that the RTL check of sign-off
# can follow them. Constant and equal registers stay for the same reason.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules, so that cells and flip-flops count by unit.
# Logic is still optimized across their borders.
set_keep_hierarchy -all -across

link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ===============================================================
# Build
# ===============================================================
synthesize -effort medium -stages $reports/stages

write_netlist $netlist
report_cell_usage        > $reports/cell_usage.txt
report_cell_usage -flat  > $reports/cell_usage_flat.txt
report_design_area       > $reports/area.txt
report_results           > $reports/results.txt
report_checks -path_count 20 > $reports/worst_paths.txt
