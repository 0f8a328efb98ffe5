# ---------------------------------------------------------------
# change1_weight_floor.tcl : weight floor of two counts, lane respin
# ---------------------------------------------------------------
# The base floor register takes low ? 1 : count. For a floor of two,
# bit 0 becomes count[0] & !low and bit 1 becomes count[1] | low, where
# !low is the NAND4 output that feeds the base bit-0 gate.
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_BASE_ODB)
source $::env(ECO_DIR)/spares.tcl
source $::env(ECO_ROUTING_TCL)

global_route -start_incremental

# Count floor registers of every accumulator
set floors {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*u_floor)/floored\\?\[0\\?\]} [$inst getName] -> prefix]} {
        dict set floors $prefix bit0 $inst
    }
    if {[regexp {^(.*u_floor)/floored\\?\[1\\?\]} [$inst getName] -> prefix]} {
        dict set floors $prefix bit1 $inst
    }
}
if {[dict size $floors] == 0} {
    error "change1: no count floor registers"
}

dict for {prefix flops} $floors {
    set bit0 [dict get $flops bit0]
    set bit1 [dict get $flops bit1]

    # Base gate of bit 0: low | count[0], as a NAND2B of count[0] and !low
    set base_gate [[driver_of [pin_net $bit0 D]] getInst]
    if {[[$base_gate getMaster] getName] ne "sg13g2_nand2b_1"} {
        error "change1: $prefix bit 0 is driven by [[$base_gate getMaster] getName]"
    }
    set count0   [pin_net $base_gate A_N]
    set not_low  [pin_net $base_gate B]
    set count1   [pin_net $bit1 D]
    puts "change1: $prefix count\[0\] [$count0 getName], count\[1\] [$count1 getName], !low [$not_low getName]"

    # Bit 0: count[0] & !low
    set bit0_n [spare_gate nand2 ${prefix}/floor2_bit0_n [dict create A $count0 B $not_low]]
    set bit0_d [spare_gate inv ${prefix}/floor2_bit0 [dict create A $bit0_n]]
    rewire $bit0 D $bit0_d

    # Bit 1: count[1] | low
    set count1_n [spare_gate inv ${prefix}/floor2_count1_n [dict create A $count1]]
    set bit1_d [spare_gate nand2 ${prefix}/floor2_bit1 [dict create A $count1_n B $not_low]]
    rewire $bit1 D $bit1_d
}

route_edited_nets $::env(ECO_REPORTS)/change1_drc.rpt
report_spares

write_db $::env(ECO_RESULT_ODB)
