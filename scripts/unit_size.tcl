# Logic cells by unit

# Read the statistics
set stat_file [lindex $argv 0]
if {![file exists $stat_file]} {
    puts "unit-size: FAIL, $stat_file not found"
    exit 1
}
set file [open $stat_file]
set lines [split [read $file] "\n"]
close $file

# Read the local counts of each module
# SRAMs, ties and buffers are left out because the flow removes them after synthesis.
set module ""
foreach line $lines {
    if {[regexp {^=== (.*) ===$} $line -> name]} {
        set module $name
        set logic($module) 0
        continue
    }
    if {$module eq "" || $module eq "design hierarchy"} {
        continue
    }
    if {[regexp {^\s+(\d+)\s+\S+\s+(sg13g2_\w+|RM_\w+)$} $line -> count cell]} {
        if {![regexp {^(sg13g2_buf_|sg13g2_dlygate|sg13g2_tie|RM_)} $cell]} {
            incr logic($module) $count
        }
    }
}

# Group the modules into units
# A lane's shift register is a module of its own and counts with its lane.
set units {
    "front end"          {^acc_front_end$}
    "lane 0"             {acc_lane\\INDEX=s32'0+$|acc_lane_lfsr\\SEED=32'10011110001101110111100110111001$}
    "lane 1"             {acc_lane\\INDEX=s32'0+1$|acc_lane_lfsr\\SEED=32'10011110001101110111100110111010$}
    "NLMS unit"          {acc_nlms}
    "sequencer"          {acc_sequencer}
    "wanted delay"       {^acc_wanted_delay$}
    "ring and crossing"  {^acc_ring$}
    "top (root gates, reset synchronizer)" {^acc$}
}
set total 0
set failed 0
foreach {unit pattern} $units {
    set count 0
    set found 0
    foreach module [array names logic] {
        if {[regexp $pattern $module]} {
            incr count $logic($module)
            incr found
        }
    }
    if {$found == 0} {
        puts "unit-size: no module for the $unit"
        set failed 1
    }
    puts [format "%-40s %8d" $unit $count]
    incr total $count
}
puts [format "%-40s %8d" "total" $total]
if {$failed} {
    puts "unit-size: FAIL"
    exit 1
}
