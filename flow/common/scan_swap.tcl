# ---------------------------------------------------------------
# scan_swap.tcl : every flip-flop replaced by its scan twin
# ---------------------------------------------------------------
# The scan twin of each flop is the kit cell of the same name with an
# s in front (sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1). Until the chains
# are stitched by placement, each scan input takes the flop's own output,
# so that shift holds the state.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: the port scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> flop]} {
        continue
    }
    set twin [$db findMaster sg13g2_s$flop]
    if {$twin eq "NULL"} {
        error "scan_swap: no scan twin for [$master getName]"
    }

    # Pins and place of the old flop
    set name      [$inst getName]
    set location  [$inst getLocation]
    set connected {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set connected [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    # Scan twin on the same nets
    set scan [odb::dbInst_create $block $twin $name]
    $scan setLocation {*}$location
    dict for {pin net} $connected {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    if {[dict exists $connected Q]} {
        [$scan findITerm SCD] connect [dict get $connected Q]
    } else {
        [$scan findITerm SCD] connect [dict get $connected Q_N]
    }
    incr swapped
}
puts "scan_swap: $swapped flip-flops replaced by scan flip-flops"
