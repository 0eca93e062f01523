# Constraint check

proc fail {message} {
    puts "check_sdc: FAIL: $message"
    exit 1
}

# Load the netlist at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set sdc $::env(CHECK_SDC)
puts "check_sdc: reading $sdc on $::env(CHECK_ODB)"

# Read the constraints and keep what they log
utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set log [utl::teeStringEnd]
if {$failed} {
    fail "$sdc does not read: $message"
}
set problems [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $log]
foreach line $problems { puts "check_sdc: $line" }
if {[llength $problems]} {
    fail "$sdc logged [llength $problems] warnings or errors, such as a name that matches nothing"
}

# Look for endpoints without a constraint
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set log [utl::teeStringEnd]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $log -> count]} {
    fail "$sdc leaves $count endpoints unconstrained"
}
puts "check_sdc: $sdc reads cleanly and constrains every endpoint"
