# ---------------------------------------------------------------
# source_check.tcl : one layout script on a stage's database
# ---------------------------------------------------------------
read_db $::env(CHECK_ODB)
if {[catch {source $::env(CHECK_SCRIPT)} message]} {
    puts "source_check: [file tail $::env(CHECK_SCRIPT)] stopped: $message"
    exit 1
}
puts "source_check: [file tail $::env(CHECK_SCRIPT)] ran to its end"
