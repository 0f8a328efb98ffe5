# ---------------------------------------------------------------
# flat_inputs.tcl : input checks of the flat measurements
# ---------------------------------------------------------------
proc fail {text} {
    puts stderr "flat_timing: FAIL $text"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc need_file {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$what $path is missing or empty"
    }
    return $path
}

# Parasitics on every driver: each one that the report leaves wholly or
# partly unannotated fails, unless drives_nothing, which the caller
# defines, finds that it drives nothing. Returns the report's two counts.
proc check_annotation {} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "the parasitic annotation report was not understood"
    }
    set listed {}
    foreach name [lmap pin [regexp -all -inline -line {^\s+\S+$} $annotation] { string trim $pin }] {
        if {![drives_nothing $name]} {
            lappend listed $name
        }
    }
    if {[llength $listed]} {
        fail "[llength $listed] drivers without parasitics or with part of them ($unannotated and $partial\
              before drivers of nothing), such as [join [lrange $listed 0 2] {, }]"
    }
    return [list $unannotated $partial]
}
