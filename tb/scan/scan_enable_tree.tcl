# ---------------------------------------------------------------
# scan_enable_tree.tcl : scan_en buffer tree checked in a layout
# ---------------------------------------------------------------
# Every net from scan_en through buffers and inverters drives at most
# TREE_FANOUT pins, and every scan flip-flop's SCE is reached with an even
# number of inversions.
read_db $::env(STAGE_ODB)
set block  [ord::get_db_block]
set fanout $::env(TREE_FANOUT)

set net [[$block findBTerm scan_en] getNet]
if {$net eq "NULL"} {
    error "scan_enable_tree: scan_en drives no net"
}

set level     0
set frontier  [list [list $net 0]]
set reached   {}
set inverted  0
set others    {}
set widest    0
set overloads 0
set buffers   0
while {[llength $frontier]} {
    set next {}
    set level_buffers 0
    foreach entry $frontier {
        lassign $entry net parity
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
                lappend loads $iterm
            }
        }
        set widest [expr {max($widest, [llength $loads])}]
        if {[llength $loads] > $fanout} {
            incr overloads
            puts "scan_enable_tree: [$net getName] drives [llength $loads] pins"
        }
        foreach iterm $loads {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|inv)} $master]} {
                set output [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend next [list [$output getNet] [expr {$parity ^ [string match sg13g2_inv* $master]}]]
                }
                incr level_buffers
            } elseif {$pin eq "SCE" && [string match sg13g2_sdf* $master]} {
                dict set reached [$inst getName] 1
                incr inverted $parity
            } else {
                lappend others "$master/$pin"
            }
        }
    }
    if {$level_buffers} {
        incr level
        incr buffers $level_buffers
        puts "scan_enable_tree: level $level, $level_buffers buffers"
    }
    set frontier $next
}

set flops 0
set missed 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr flops
        if {![dict exists $reached [$inst getName]]} {
            incr missed
            if {$missed <= 10} {
                puts "scan_enable_tree: SCE of [$inst getName] is not on the tree"
            }
        }
    }
}

set other_loads {}
foreach load [lsort -unique $others] {
    lappend other_loads "$load x[llength [lsearch -all -exact $others $load]]"
}
puts "scan_enable_tree: $buffers buffers on $level levels, at most $widest pins a net, $fanout allowed"
puts "scan_enable_tree: [dict size $reached] of $flops scan flip-flops reached, $inverted through an odd number of inverters"
puts "scan_enable_tree: other loads: [join $other_loads {, }]"
if {$overloads || $missed || $inverted} {
    puts "scan_enable_tree: FAIL"
    exit 1
}
puts "scan_enable_tree: PASS"
