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

# Tie cells of a register's reset pin take the register's name too
proc find_register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isSequential] && [regexp $pattern [$inst getName]]} {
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
set valid_register   [find_register {^u_result/res_tvalid}]
set last_register    [find_register {^u_result/res_tlast}]
set data_q    [pin_net $data_register Q]
set data_next [pin_net $data_register D]

# Base next value of bit 62: a NAND3 of the two beat-0 selects and the
# hold term NAND2(Q, hold)
set data_cell [[driver_of $data_next] getInst]
if {![string match sg13g2_nand3_* [[$data_cell getMaster] getName]]} {
    error "change2: [$data_next getName] is driven by [[$data_cell getMaster] getName], a NAND3 is expected"
}
set hold ""
set load_nets {}
foreach net [input_nets $data_cell] {
    set gate [[driver_of $net] getInst]
    set inputs [input_nets $gate]
    if {[string match sg13g2_nand2_* [[$gate getMaster] getName]] && $data_q in $inputs} {
        set hold [lindex [lsearch -all -inline -not -exact $inputs $data_q] 0]
    } else {
        lappend load_nets $net
    }
}
if {$hold eq "" || [llength $load_nets] != 2} {
    error "change2: no hold term and two beat-0 selects on [$data_next getName]"
}

# A net through buffers and inverters back to its first other driver,
# with the number of inversions on the way
proc trace_back {net} {
    set inversions 0
    while 1 {
        set inst [[driver_of $net] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [lindex [input_nets $inst] 0]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [lindex [input_nets $inst] 0]
            incr inversions
        } else {
            return [list $net $inversions]
        }
    }
}

# Inversions from a net back through buffers and inverters to a target
# net, or -1 where the target is not on the way
proc trace_to {net target} {
    set inversions 0
    while {[$net getName] ne [$target getName]} {
        set inst [[driver_of $net] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master]} {
            return -1
        }
        set net [lindex [input_nets $inst] 0]
    }
    return $inversions
}

# Output of a two-input cell, with each input pin named by its value
proc cell_value {master values} {
    set a   [expr {[dict exists $values A] ? [dict get $values A] : ![dict get $values A_N]}]
    set b   [expr {[dict exists $values B] ? [dict get $values B] : ![dict get $values B_N]}]
    switch -glob $master {
        sg13g2_and2_*  { return [expr {$a && $b}] }
        sg13g2_nand2_* { return [expr {!($a && $b)}] }
        sg13g2_nand2b_* { return [expr {!($a && $b)}] }
        sg13g2_or2_*   { return [expr {$a || $b}] }
        sg13g2_nor2_*  { return [expr {!($a || $b)}] }
        sg13g2_nor2b_* { return [expr {!($a || $b)}] }
    }
    error "change2: no function known for $master"
}

# first_done from its registers and the port: res_tvalid, not
# res_tlast, and res_tready behind its input buffer
set ready_net [[$block findBTerm res_tready] getNet]
foreach iterm [$ready_net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set ready_net [output_net [$iterm getInst]]
    }
}
set valid_low  [spare_gate inv  u_result/clamp_flag_valid [dict create A [pin_net $valid_register Q]]]
set valid_only [spare_gate nor2 u_result/clamp_flag_first [dict create A [pin_net $last_register Q] B $valid_low]]
set not_done   [spare_gate nand2 u_result/clamp_flag_done [dict create A $valid_only B $ready_net]]

# The clamp flag of the head entry: count_clamped takes it with the count
# of results from one two-input cell, whose other input the count of
# results drives
lassign [trace_back [pin_net $clamped_register D]] clamp_sum clamp_parity
set clamp_cell [[driver_of $clamp_sum] getInst]
set result_next [pin_net $result_register D]
set clamp_pin ""
set count_pin ""
foreach iterm [$clamp_cell getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set parity [trace_to [$iterm getNet] $result_next]
    if {$parity >= 0} {
        set count_pin [list [$mterm getName] [expr {($parity % 2) == 0}]]
    } else {
        set clamp_pin [list [$mterm getName] [$iterm getNet]]
    }
}
if {$count_pin eq "" || $clamp_pin eq ""} {
    error "change2: [$clamp_cell getName] does not join the result count and one other net"
}

# With a result counted, count_clamped follows the other input, or its
# complement
set values [dict create [lindex $count_pin 0] [lindex $count_pin 1]]
set high [expr {[cell_value [[$clamp_cell getMaster] getName] [dict replace $values [lindex $clamp_pin 0] 1]] ^ ($clamp_parity % 2)}]
set low  [expr {[cell_value [[$clamp_cell getMaster] getName] [dict replace $values [lindex $clamp_pin 0] 0]] ^ ($clamp_parity % 2)}]
if {$high == $low} {
    error "change2: count_clamped does not follow [[lindex $clamp_pin 1] getName]"
}
set clamp_flag [lindex $clamp_pin 1]
if {!$high} {
    set clamp_flag [spare_gate inv u_result/clamp_flag_select [dict create A $clamp_flag]]
}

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
puts "change2: D [$data_next getName], hold [$hold getName], clamp flag [$clamp_flag getName], port buffer [$port_buffer getName]"

# Spare output register beside the first buffer
lassign [inst_center $port_buffer] x y
set flag_register [take_spare flop $x $y]
set flag_q [pin_net $flag_register Q]

# Next value: the clamp flag on the second beat, and otherwise the base
# register's next value with the spare flip-flop's own Q in its hold term,
# so that the spare flip-flop holds the bit alone. The base value, which
# comes late from res_tready, passes one mux only.
set flag_keep  [spare_gate nand2 u_result/clamp_flag_keep [dict create A $flag_q B $hold]]
set load_pair  [spare_gate nand2 u_result/clamp_flag_pair [dict create A [lindex $load_nets 0] B [lindex $load_nets 1]]]
set load_both  [spare_gate inv   u_result/clamp_flag_both [dict create A $load_pair]]
set flag_data  [spare_gate nand2 u_result/clamp_flag_data [dict create A $flag_keep B $load_both]]
set flag_next  [spare_gate mux2  u_result/clamp_flag_next [dict create S $not_done A0 $clamp_flag A1 $flag_data]]
rewire $flag_register D $flag_next
rewire $port_buffer A $flag_q

# The base register takes the same next value, so that it stays a twin
# of the new output register. Sign-off pairs registers by name, and the
# base register keeps the RTL's name of bit 62.
rewire $data_register D $flag_next

route_edited_nets $::env(ECO_REPORTS)/change2_drc.rpt
report_spares

write_db $::env(ECO_RESULT_ODB)
