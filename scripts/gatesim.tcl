# Gate-level simulation helpers

namespace eval gatesim {
    variable root [file normalize [file join [file dirname [info script]] ..]]
    variable tool gatesim
    variable kit [file join [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}] ihp-sg13g2 libs.ref]
    variable buffer_cells {^sg13g2_(buf|dlygate4sd[123])_\d+$}
    variable inverter_cells {^sg13g2_inv_\d+$}
}

proc gatesim::say {message} {
    variable tool
    puts "$tool: $message"
    flush stdout
}

proc gatesim::fail {message} {
    variable tool
    puts "$tool: FAIL: $message"
    flush stdout
    exit 1
}

proc gatesim::read_file {path} {
    if {[catch {open $path} channel]} {
        fail "cannot read $path: $channel"
    }
    set text [read $channel]
    close $channel
    return $text
}

proc gatesim::write_file {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc gatesim::parse_options {defaults arguments} {
    array set option $defaults
    if {[llength $arguments] % 2} {
        fail "options come in pairs: $arguments"
    }
    foreach {name value} $arguments {
        if {![info exists option($name)]} {
            fail "unknown option $name (known: [lsort [array names option]])"
        }
        set option($name) $value
    }
    return [array get option]
}

proc gatesim::require_tools {names} {
    foreach name $names {
        if {[auto_execok $name] eq ""} {
            fail "$name is not on the PATH"
        }
    }
}

# Write the cell and macro models
# Add a clock-to-output delay of GATESIM_CLK_TO_Q (0.1 ns) to every sequential primitive and the
# SRAM read data, because the kit's flops switch in zero time and a flop behind a deeper clock
# buffer tree would see its neighbour's new value. The specify blocks are dropped with their
# delayed-signal nets.
proc gatesim::write_models {directory} {
    variable kit
    set cells [file join $kit sg13g2_stdcell verilog sg13g2_stdcell.v]
    set primitives [file join $kit sg13g2_stdcell verilog sg13g2_udp.v]
    set sram [file join $kit sg13g2_sram verilog]
    foreach path [list $cells $primitives] {
        if {![file readable $path]} {
            fail "missing cell model $path"
        }
    }

    # Patch the standard cells
    set text [read_file $cells]
    set blocks [regsub -all {\mspecify\M.*?\mendspecify\M} $text {} text]
    regsub -all {\mdelayed_(\w+)} $text {\1} text
    set delayed [regsub -all -line {^(\s*)(ihp_(?:dff|latch)\w*)\s*\(} $text "\\1\\2 #(`GATESIM_CLK_TO_Q) (" text]
    if {$blocks < 80 || $delayed < 15} {
        fail "unexpected cell model layout ($blocks specify blocks, $delayed sequential primitives)"
    }
    set header "`ifndef GATESIM_CLK_TO_Q\n`define GATESIM_CLK_TO_Q 0.1\n`endif\n"
    write_file [file join $directory sg13g2_stdcell.v] "$header$text"

    # Collect the SRAM wrappers and give the cores a read delay
    set text "`timescale 1ns/10ps\n"
    foreach name {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        append text [read_file [file join $sram $name.v]] "\n"
    }
    foreach name {RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal} {
        set core [read_file [file join $sram $name.v]]
        if {[regsub -all {assign\s+(\w*DOUT)\s*=\s*(\w+)\s*;} $core "assign #(`GATESIM_CLK_TO_Q) \\1 = \\2;" core] == 0} {
            fail "no read data assignment in $name"
        }
        append text $core "\n"
    }
    write_file [file join $directory sg13g2_sram.v] $text

    return [list [file join $directory sg13g2_stdcell.v] $primitives [file join $directory sg13g2_sram.v]]
}

# Resolve the netlist, writing one from an OpenROAD database
proc gatesim::netlist {path directory} {
    if {![file readable $path]} {
        fail "missing netlist $path"
    }
    if {[file extension $path] ne ".odb"} {
        return [file normalize $path]
    }
    require_tools openroad
    set netlist [file join $directory [file rootname [file tail $path]].v]
    set script [file join $directory write_netlist.tcl]
    write_file $script "read_db [file normalize $path]\nwrite_verilog $netlist\n"
    say "writing $netlist from $path"
    if {[catch {exec openroad -threads 1 -exit -no_splash $script > [file join $directory write_netlist.log] 2>@1} message]} {
        fail "openroad could not write the netlist: $message"
    }
    return $netlist
}

# Split a netlist into statements
proc gatesim::statements {text} {
    regsub -all {\(\*.*?\*\)} $text {} text
    regsub -all -line {//.*$} $text {} text
    return [split $text ";"]
}

# Parse one instance into {cell name pins}
proc gatesim::instance {statement} {
    if {![regexp {^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$} $statement -> cell name body]} {
        return {}
    }
    if {$cell in {module input output inout wire reg assign}} {
        return {}
    }
    set pins {}
    foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
        dict set pins $pin [string trim $net]
    }
    return [list $cell $name $pins]
}

# Index the netlist by the nets that cell outputs and assigns drive
proc gatesim::drivers {statements} {
    set index {}
    set position 0
    foreach statement $statements {
        if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> left right]} {
            dict set index $left [list assign $position $right]
        } else {
            set parsed [instance $statement]
            if {$parsed ne {}} {
                foreach pin {Q X Y GCLK} {
                    if {[dict exists [lindex $parsed 2] $pin]} {
                        dict set index [dict get [lindex $parsed 2] $pin] [list $pin $position]
                    }
                }
            }
        }
        incr position
    }
    return $index
}

# Follow a net back through buffers to its source {net position}
# The position is -1 for a net that nothing in the netlist drives, such as an input port.
proc gatesim::source_of {statements index net {through {}}} {
    variable buffer_cells
    if {$through eq ""} {
        set through $buffer_cells
    }
    for {set step 0} {$step < 32} {incr step} {
        if {![dict exists $index $net]} {
            return [list $net -1]
        }
        lassign [dict get $index $net] pin position right
        if {$pin eq "assign"} {
            set net $right
            continue
        }
        lassign [instance [lindex $statements $position]] cell name pins
        if {![regexp $through $cell]} {
            return [list $net $position]
        }
        set net [dict get $pins A]
    }
    fail "no source within 32 cells of net $net"
}

# Find the flop driving a net through buffers and inverters
proc gatesim::driving_flop {statements index net} {
    variable buffer_cells
    variable inverter_cells
    lassign [source_of $statements $index $net "$buffer_cells|$inverter_cells"] source position
    if {$position < 0} {
        fail "no driver for net $net"
    }
    lassign [instance [lindex $statements $position]] cell name pins
    if {![dict exists $pins RESET_B] || [dict get $pins Q] ne $source} {
        fail "net $net is driven by $cell $name, not a flop with a reset"
    }
    return $position
}

# Replace the net on one pin of an instance
# An escaped name needs the space after it, or it would take in the closing parenthesis.
proc gatesim::connect {statement pin net} {
    if {![regexp -indices "\\.$pin\\s*\\((\[^()\]*)\\)" $statement -> span]} {
        fail "no pin $pin in: [string trim $statement]"
    }
    lassign $span from to
    return "[string range $statement 0 [expr {$from - 1}]]$net [string range $statement [expr {$to + 1}] end]"
}

# Compile and run a testbench, echoing its output
proc gatesim::simulate {directory top sources plusargs seconds {flags {}}} {
    require_tools {iverilog vvp timeout}
    set binary [file join $directory $top.vvp]
    set log [file join $directory $top.log]
    say "compiling $top"
    if {[catch {exec iverilog -g2005 -DFUNCTIONAL {*}$flags -o $binary -s $top {*}$sources > [file join $directory compile.log] 2>@1} message]} {
        puts [read_file [file join $directory compile.log]]
        fail "iverilog failed: $message"
    }
    say "running $top (limit $seconds s)"
    set status [catch {exec timeout $seconds vvp -n $binary {*}$plusargs |& tee $log >@ stdout} message]
    if {$status} {
        if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
            fail "simulation timed out after $seconds s"
        }
        fail "simulation ended abnormally: $message"
    }
    return [read_file $log]
}
