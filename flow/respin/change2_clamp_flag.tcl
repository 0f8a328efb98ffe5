# ---------------------------------------------------------------
# change2_clamp_flag.tcl : clamp flag in result bit 62, top respin
# ---------------------------------------------------------------
# A spare flip-flop becomes the output register of res_tdata[62]. It
# loads the base register's next value for the first beat, the released
# entry's clamp flag for the second beat, and holds otherwise. The base
# register stays in place and in its scan chain, takes the same next
# value as the spare flip-flop, and no longer drives the port.
set_thread_count $::env(ECO_THREADS)
read_db $::env(ECO_BASE_ODB)
source $::env(ECO_DIR)/spares.tcl
source $::env(ECO_ROUTING_TCL)

global_route -start_incremental

proc find_register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "change2: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

set data_register    [find_register {^u_result/res_tdata\\?\[62\\?\]}]
set clamped_register [find_register {^u_result/count_clamped}]
set result_register  [find_register {^u_result/count_result}]

# Base next value of bit 62: NAND3 of the two beat-0 selects and the
# hold term NAND2(Q, hold)
set data_q    [pin_net $data_register Q]
set data_next [pin_net $data_register D]
set hold ""
foreach net [input_nets [[driver_of $data_next] getInst]] {
    set gate [[driver_of $net] getInst]
    set inputs [input_nets $gate]
    if {[[$gate getMaster] getName] eq "sg13g2_nand2_1" && $data_q in $inputs} {
        set hold [lindex [lsearch -all -inline -not -exact $inputs $data_q] 0]
    }
}
if {$hold eq ""} {
    error "change2: no hold term on [$data_next getName]"
}

# The hold net is the inverse of first_load | first_done, by an inverter
# after a NAND2 of !first_done and !first_load. !first_done also gates
# the result count, which tells the two inputs apart.
set hold_source [[driver_of $hold] getInst]
while {[[$hold_source getMaster] getName] ni {sg13g2_nand2_1 sg13g2_nand2_2}} {
    set hold_source [[driver_of [lindex [input_nets $hold_source] 0]] getInst]
}
set result_inputs [input_nets [[driver_of [pin_net $result_register D]] getInst]]
set not_first_done ""
set not_first_load ""
foreach net [input_nets $hold_source] {
    if {$net in $result_inputs} {
        set not_first_done $net
    } else {
        set not_first_load $net
    }
}
if {$not_first_done eq "" || $not_first_load eq ""} {
    error "change2: no !first_done and !first_load beside [$hold_source getName]"
}

# The clamped count takes first_done & entry_clamp[head_id] from an
# A21OI whose A inputs are the two inverted halves of the entry select
set clamp_gate [[driver_of [pin_net $clamped_register D]] getInst]
if {[[$clamp_gate getMaster] getName] ne "sg13g2_a21oi_1"} {
    error "change2: count_clamped is driven by [[$clamp_gate getMaster] getName]"
}
set clamp_low  [pin_net $clamp_gate A1]
set clamp_high [pin_net $clamp_gate A2]

# First buffer of the chain from the base register to the port
proc leads_to_port {inst port} {
    while {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        set out [output_net $inst]
        if {$out eq "NULL"} {
            return 0
        }
        if {$port in [lmap bterm [$out getBTerms] {$bterm getName}]} {
            return 1
        }
        set loads [lsearch -all -inline -not -exact [lmap it [$out getITerms] {$it getInst}] $inst]
        if {[llength $loads] != 1} {
            return 0
        }
        set inst [lindex $loads 0]
    }
    return 0
}

set port_buffer ""
foreach iterm [$data_q getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [leads_to_port [$iterm getInst] "res_tdata\[62\]"]} {
        set port_buffer [$iterm getInst]
    }
}
if {$port_buffer eq ""} {
    error "change2: no buffer chain from [$data_q getName] to res_tdata\[62\]"
}
puts "change2: D [$data_next getName], !first_load [$not_first_load getName], !first_done [$not_first_done getName],\
      clamp [$clamp_low getName] [$clamp_high getName], port buffer [$port_buffer getName]"

# Spare output register beside the first buffer
lassign [inst_center $port_buffer] x y
set flag_register [take_spare flop $x $y]
set flag_q [pin_net $flag_register Q]

# Next value: the base value on the first beat, the clamp flag on the
# second, and the register's own value otherwise. The base value, which
# comes late from res_tready, passes one mux only.
set clamp_flag [spare_gate nand2 u_result/clamp_flag_select [dict create A $clamp_low B $clamp_high]]
set flag_hold  [spare_gate mux2 u_result/clamp_flag_hold [dict create S $not_first_done A0 $clamp_flag A1 $flag_q]]
set flag_next  [spare_gate mux2 u_result/clamp_flag_next [dict create S $not_first_load A0 $data_next A1 $flag_hold]]
rewire $flag_register D $flag_next
rewire $port_buffer A $flag_q

# The base register takes the same next value, so that it stays a twin
# of the new output register. Sign-off pairs registers by name, and the
# base register keeps the RTL's name of bit 62.
rewire $data_register D $flag_next

route_edited_nets $::env(ECO_REPORTS)/change2_drc.rpt
report_spares

write_db $::env(ECO_RESULT_ODB)
