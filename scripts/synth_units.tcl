# acc synthesis by unit

# Keep every unit as a module in the flow's script
# The script is read rather than copied, so that both stay the same apart from this one step.
set units {acc_front_end acc_wanted_delay acc_ring {$paramod*acc_lane*} {$paramod*acc_nlms*} {$paramod*acc_sequencer*}}
set flat_step "synth -flatten -run :fine"
set file [open flow/synth.tcl]
set script [read $file]
close $file
if {[string first $flat_step $script] < 0} {
    error "flow/synth.tcl has no step '$flat_step'"
}
set script [string map [list $flat_step "setattr -mod -set keep_hierarchy 1 $units\n$flat_step"] $script]
eval $script
