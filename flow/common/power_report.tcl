# ---------------------------------------------------------------
# power_report.tcl : workload power of one stage, by unit
# ---------------------------------------------------------------
set_thread_count $::env(POWER_THREADS)
foreach library $::env(POWER_LIBS) {
    read_liberty $library
}
source [file join [file dirname [info script]] stage_constraints.tcl]

source $::env(PLATFORM_DIR)/setRC.tcl
switch -glob [file tail $::env(STAGE_ODB)] {
    [1-4]_* { estimate_parasitics -placement }
    5_1_*   { estimate_parasitics -global_routing }
    default { read_spef [file rootname $::env(STAGE_ODB)].spef }
}

set out_dir   $::env(POWER_DIR)
set min_share $::env(POWER_MIN_SHARE)
set depth     [expr {[info exists ::env(POWER_DEPTH)] ? $::env(POWER_DEPTH) : 1}]
set clock     clk
set period_s  [expr {[get_property [get_clocks $clock] period] * 1e-9}]
file mkdir $out_dir

interp recursionlimit {} 100000

# ===============================================================
# Cell kinds
# ===============================================================
proc is_macro {cell} {
    return [expr {[get_property $cell is_macro] || [get_property $cell is_memory]}]
}

proc outputs {cell} {
    return [get_pins -quiet -of_objects $cell -filter "direction==output"]
}

proc is_clock_pin {pin} {
    return [expr {[llength [get_property $pin clocks]] > 0}]
}

proc is_clock_cell {cell} {
    foreach pin [outputs $cell] {
        if {[is_clock_pin $pin]} {
            return 1
        }
    }
    return 0
}

# ===============================================================
# Activity of the workload
# ===============================================================
# One line a bit: name below the level, transitions a cycle of clk, duty
set activity [dict create]
set stream [open $::env(POWER_ACTIVITY)]
while {[gets $stream line] >= 0} {
    if {[string index $line 0] ne "#"} {
        lassign [split $line "\t"] name rate duty
        dict set activity $name [list $rate $duty]
    }
}
close $stream
if {![dict size $activity]} {
    error "power_report: no bit in $::env(POWER_ACTIVITY)"
}

# Synthesis names a register bit after the RTL with the cell kind behind
# it (busy$_SDFFE_PP0P_), and a generate block joins its instance with a
# dot (g_core[0].u_core).
proc rtl_name {name} {
    regsub {\$_[A-Z0-9_]+_$} $name {} name
    return [string map {. /} $name]
}

# Activity and duty of every pin set here, by pin name
array set pin_state {}

proc annotate {pin name {invert 0}} {
    if {![dict exists $::activity $name]} {
        return 0
    }
    lassign [dict get $::activity $name] rate duty
    if {$invert} {
        set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -activity $rate -duty $duty -clock $::clock
    set ::pin_state([get_full_name $pin]) [list $rate $duty]
    return 1
}

# ports
set ports_total 0
set ports_done  0
foreach port [all_inputs -no_clocks] {
    incr ports_total
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
        lassign [dict get $activity $name] rate duty
        set_power_activity -input_ports $port -activity $rate -duty $duty -clock $clock
        incr ports_done
    }
}

# registers and clock gates
set registers_total 0
set registers_rtl   0
set registers_done  0
set gates_total     0
set gates_done      0
set missing         {}
foreach cell [get_cells *] {
    if {[is_macro $cell]} {
        continue
    }
    set name [get_full_name $cell]
    if {[get_property $cell is_clock_gate]} {
        incr gates_total
        foreach pin [outputs $cell] {
            incr gates_done [annotate $pin [rtl_name $name]/[get_property $pin lib_pin_name]]
        }
    } elseif {[get_property $cell is_sequential]} {
        incr registers_total
        if {[string first {$_} $name] >= 0} {
            incr registers_rtl
        }
        set done 0
        foreach pin [outputs $cell] {
            set invert [regexp {N$} [get_property $pin lib_pin_name]]
            set done [expr {[annotate $pin [rtl_name $name] $invert] || $done}]
        }
        if {$done} {
            incr registers_done
        } elseif {[llength $missing] < 20} {
            lappend missing $name
        }
    }
}

# macro pins
# A macro whose own pins are not in the dump takes those of the first
# instance of its master that is, so lanes that were not dumped switch as
# the dumped lane does.
set macros       {}
set macro_models [dict create]
foreach cell [get_cells *] {
    if {[is_macro $cell]} {
        lappend macros $cell
        set master [get_property $cell ref_name]
        set name [rtl_name [get_full_name $cell]]
        if {[dict exists $macro_models $master]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell] {
            if {[dict exists $activity $name/[get_property $pin lib_pin_name]]} {
                dict set macro_models $master $name
                break
            }
        }
    }
}

set macro_pins_total 0
set macro_pins_done  0
foreach cell $macros {
    set master [get_property $cell ref_name]
    set name [rtl_name [get_full_name $cell]]
    set model [expr {[dict exists $macro_models $master] ? [dict get $macro_models $master] : $name}]
    foreach pin [get_pins -of_objects $cell] {
        if {[is_clock_pin $pin]} {
            continue
        }
        incr macro_pins_total
        set port [get_property $pin lib_pin_name]
        if {[annotate $pin $name/$port] || [annotate $pin $model/$port]} {
            incr macro_pins_done
        }
    }
}

set share [expr {$registers_rtl ? double($registers_done) / $registers_rtl : 0.0}]
set annotation [list \
    [format "registers   %6d of %6d from the RTL (%.2f%%), %d others" $registers_done $registers_rtl \
         [expr {100.0 * $share}] [expr {$registers_total - $registers_rtl}]] \
    [format "clock gates %6d of %6d" $gates_done $gates_total] \
    [format "macro pins  %6d of %6d" $macro_pins_done $macro_pins_total] \
    [format "input ports %6d of %6d" $ports_done $ports_total]]
foreach line $annotation {
    puts "power_report: $line"
}
if {$share < $min_share} {
    puts "power_report: registers without activity, the first of them:"
    foreach name $missing {
        puts "    $name"
    }
    error [format "power_report: %.2f%% of the registers from the RTL annotated, under %.2f%%" \
               [expr {100.0 * $share}] [expr {100.0 * $min_share}]]
}

# ===============================================================
# Combinational activity
# ===============================================================
# The tool's own propagation counts a transition density with glitches,
# which grows without bound through the adder trees of the multipliers
# (eight times the sign-off's combinational figure on the lane). The
# workload's figure is taken without cell delays, so each net here moves
# at most once a cycle: from the activity and duty of its inputs, taken
# as independent, the chance that the output differs between two cycles.
array set functions {}
array set net_drivers {}

proc truth_table {function} {
    set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
    set expression [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)}]]
    set table {}
    for {set state 0} {$state < (1 << [llength $inputs])} {incr state} {
        set bit 0
        foreach input $inputs {
            set value($input) [expr {($state >> $bit) & 1}]
            incr bit
        }
        lappend table [expr $expression]
    }
    return [list $inputs $table]
}

proc tool_state {object} {
    lassign [get_property $object activity] density duty
    return [list [expr {$density * $::period_s}] $duty]
}

# Each input is a list of activity and duty. Returns the output's.
proc switching {table inputs} {
    set count [llength $inputs]
    set moving 0
    set bit 0
    foreach input $inputs {
        lassign $input rate duty
        set duty [expr {min(1.0, max(0.0, $duty))}]
        set rate [expr {min($rate, 2.0 * min($duty, 1.0 - $duty))}]
        set high($bit)  $duty
        set stay0($bit) [expr {1.0 - $duty - $rate / 2.0}]
        set stay1($bit) [expr {$duty - $rate / 2.0}]
        set move($bit)  [expr {$rate / 2.0}]
        if {$rate > 0.0} {
            set moving [expr {$moving | (1 << $bit)}]
        }
        incr bit
    }

    set duty 0.0
    set rate 0.0
    for {set old 0} {$old < (1 << $count)} {incr old} {
        set before [lindex $table $old]
        if {$before} {
            set weight 1.0
            for {set bit 0} {$bit < $count} {incr bit} {
                set weight [expr {$weight * (($old >> $bit) & 1 ? $high($bit) : 1.0 - $high($bit))}]
            }
            set duty [expr {$duty + $weight}]
        }

        # every change of the moving inputs
        set flip $moving
        while {$flip} {
            if {[lindex $table [expr {$old ^ $flip}]] != $before} {
                set weight 1.0
                for {set bit 0} {$bit < $count} {incr bit} {
                    if {($flip >> $bit) & 1} {
                        set weight [expr {$weight * $move($bit)}]
                    } elseif {($old >> $bit) & 1} {
                        set weight [expr {$weight * $stay1($bit)}]
                    } else {
                        set weight [expr {$weight * $stay0($bit)}]
                    }
                }
                set rate [expr {$rate + $weight}]
            }
            set flip [expr {($flip - 1) & $moving}]
        }
    }
    return [list [expr {max(0.0, $rate)}] [expr {min(1.0, max(0.0, $duty))}]]
}

proc driver_state {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {0.0 0.0}
    }
    set key [get_full_name $net]
    if {![info exists ::net_drivers($key)]} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver ne ""} {
            set ::net_drivers($key) [list pin [lindex $driver 0]]
        } else {
            set ::net_drivers($key) [list port [lindex [get_ports -quiet -of_objects $net] 0]]
        }
    }
    lassign $::net_drivers($key) kind driver
    if {$driver eq ""} {
        return {0.0 0.0}
    }
    if {$kind eq "port"} {
        return [tool_state $driver]
    }
    return [pin_state_of $driver]
}

proc pin_state_of {pin} {
    set name [get_full_name $pin]
    if {[info exists ::pin_state($name)]} {
        return $::pin_state($name)
    }

    # a loop, or a pin that this section does not set, reads the tool's
    set ::pin_state($name) [tool_state $pin]
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {![info exists ::combinational($cell_name)]} {
        return $::pin_state($name)
    }

    set key [get_property $cell ref_name]/[get_property $pin lib_pin_name]
    if {![info exists ::functions($key)]} {
        set ::functions($key) [truth_table [get_property [get_property $pin liberty_port] function]]
    }
    lassign $::functions($key) inputs table
    set states [lmap input $inputs {driver_state [get_pins $cell_name/$input]}]
    set ::pin_state($name) [switching $table $states]
    return $::pin_state($name)
}

array set combinational {}
set combinational_pins {}
foreach cell [get_cells *] {
    if {[is_macro $cell] || [get_property $cell is_sequential] || [get_property $cell is_clock_gate] ||
        [is_clock_cell $cell] || ![llength [outputs $cell]]} {
        continue
    }
    set combinational([get_full_name $cell]) 1
    lappend combinational_pins {*}[outputs $cell]
}

# Every state is found before the first is set, as a set makes the next
# query of the tool propagate again.
foreach pin $combinational_pins {
    pin_state_of $pin
}
foreach pin $combinational_pins {
    lassign $pin_state([get_full_name $pin]) rate duty
    set_power_activity -pins $pin -activity $rate -duty $duty -clock $clock
}
puts "power_report: [llength $combinational_pins] combinational outputs set"

# ===============================================================
# Power by group
# ===============================================================
report_power > $out_dir/power.rpt

# ===============================================================
# Power by unit
# ===============================================================
# A cell belongs to the unit of its name's first levels. Cells that the
# flow added at the level's root (buffers of repair, ports and fanout)
# belong to the unit that drives them, and the clock tree, spare and
# physical cells to rows of their own. A macro with a figure of its own
# (POWER_MACRO_MW, master=mW) counts with that figure in place of its
# view's.
set macro_mw [dict create]
if {[info exists ::env(POWER_MACRO_MW)]} {
    foreach entry $::env(POWER_MACRO_MW) {
        lassign [split $entry =] master figure
        dict set macro_mw $master $figure
    }
}

array set driver_units {}

proc driver_unit {cell} {
    set name [get_full_name $cell]
    if {[info exists ::driver_units($name)]} {
        return $::driver_units($name)
    }
    set ::driver_units($name) "(ports)"
    set input [lindex [get_pins -quiet -of_objects $cell -filter "direction==input"] 0]
    if {$input ne ""} {
        set net [get_nets -quiet -of_objects $input]
        if {$net ne ""} {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
                set ::driver_units($name) [cell_unit [get_cells -of_objects $pin]]
            }
        }
    }
    return $::driver_units($name)
}

proc cell_unit {cell} {
    set name [get_full_name $cell]
    set levels [lrange [split $name /] 0 end-1]
    if {[llength $levels]} {
        return [join [lrange $levels 0 [expr {$::depth - 1}]] /]
    }
    if {[is_macro $cell]} {
        return $name
    }
    if {[regexp {^spare_} $name]} {
        return "(spare)"
    }
    if {[regexp {^_[0-9]+_$|\$} $name]} {
        return "(own)"
    }
    if {![llength [outputs $cell]]} {
        return "(physical)"
    }
    return [driver_unit $cell]
}

proc add {name key value} {
    upvar $name table
    if {[dict exists $table $key]} {
        set value [expr {[dict get $table $key] + $value}]
    }
    dict set table $key $value
}

# Power of each cell, by the report's lines of four figures and a name.
# Cells of no power, such as taps, are left out of the report.
report_power -instances [get_cells *] -digits 4 > $out_dir/instances.rpt
array set cell_power {}
set stream [open $out_dir/instances.rpt]
while {[gets $stream line] >= 0} {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 0]]} {
        set cell_power([lindex $line 4]) [lrange $line 0 3]
    }
}
close $stream

set groups  {sequential combinational clock macro}
set table   [dict create]
set totals  [dict create]
set listing [open $out_dir/instances.tsv w]
puts $listing "instance\tcell\tunit\tgroup\tinternal_w\tswitching_w\tleakage_w"
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    lassign {0.0 0.0 0.0 0.0} internal switching leakage total
    if {[info exists cell_power($name)]} {
        lassign $cell_power($name) internal switching leakage total
    }
    if {[is_macro $cell]} {
        set group macro
        if {[dict exists $macro_mw $master]} {
            set internal [expr {[dict get $macro_mw $master] * 1e-3}]
            set switching 0.0
            set leakage 0.0
            set total $internal
        }
    } elseif {[is_clock_cell $cell]} {
        set group clock
    } elseif {[get_property $cell is_sequential]} {
        set group sequential
    } else {
        set group combinational
    }
    set unit [cell_unit $cell]
    if {$group eq "clock" && [string first / $name] < 0} {
        set unit "(clock tree)"
    }
    add table [list $unit $group] $total
    add totals $group $total
    puts $listing [format "%s\t%s\t%s\t%s\t%.6g\t%.6g\t%.6g" $name $master $unit $group $internal $switching $leakage]
}
close $listing

proc table_row {label values} {
    return [format "%-36s %12.3f %14.3f %10.3f %10.3f %10.3f" $label {*}$values [expr [join $values +]]]
}

set rule [string repeat - 97]
set report [open $out_dir/units.rpt w]
puts $report [format "%-36s %12s %14s %10s %10s %10s" unit sequential combinational clock macro total]
puts $report $rule
foreach unit [lsort -unique [lmap key [dict keys $table] {lindex $key 0}]] {
    puts $report [table_row $unit [lmap group $groups {
        expr {[dict exists $table [list $unit $group]] ? [dict get $table [list $unit $group]] * 1e3 : 0.0}
    }]]
}
puts $report $rule
set values [lmap group $groups {expr {[dict exists $totals $group] ? [dict get $totals $group] * 1e3 : 0.0}}]
set sum [expr [join $values +]]
puts $report [table_row total $values]
puts $report ""
puts $report "Power in mW at the typical corner on the workload's activity, [file tail $::env(STAGE_ODB)]."
foreach line $annotation {
    puts $report "Annotated [regsub -all { +} $line { }]."
}
dict for {master figure} $macro_mw {
    puts $report "Each $master counts with $figure mW of its own."
}
close $report

# ===============================================================
# Summary
# ===============================================================
set macro_input 0.0
foreach cell $macros {
    set master [get_property $cell ref_name]
    if {[dict exists $macro_mw $master]} {
        set macro_input [expr {$macro_input + [dict get $macro_mw $master]}]
    }
}
set summary [open $out_dir/summary.txt w]
foreach group $groups value $values {
    puts $summary [format "%-22s %10.4f" ${group}_mw $value]
}
puts $summary [format "%-22s %10.4f" total_mw $sum]
puts $summary [format "%-22s %10.4f" own_mw [expr {$sum - $macro_input}]]
puts $summary [format "%-22s %10.4f" macro_input_mw $macro_input]
puts $summary [format "%-22s %10.4f" annotated_share $share]
close $summary
puts [format "power_report: %.3f mW in all, %.3f mW own, at %s" $sum [expr {$sum - $macro_input}] \
          [file tail $::env(STAGE_ODB)]]
