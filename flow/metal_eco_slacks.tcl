source flow/settings.tcl
source flow/corners.tcl
source flow/constraints.tcl

# SETUP SLACK OF THE RELEASED NETS THAT A PATCH TAPS
# For each released net that the mapped patch may read, the worst setup slack at its driver's output
# in func at the slow corner, on the released layout's extracted wires. The assignment of spares
# places a cell that taps a net with little slack beside that net's driver, since the new wire's
# load lands on the net's own paths.
set released $::env(ECO_RELEASED)
read_db $released/final.odb
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef $released/final.spef
set_thread_count $::env(THREADS)

# Lines of net and driver instance (PIN:port for a port), from the mapped patch
set handle [open $::env(ECO_TAPS)]
set taps [lsearch -all -inline -not [split [read $handle] "\n"] ""]
close $handle

set block [ord::get_db_block]
set lines {}
foreach tap $taps {
    # Names keep their escapes, so the line is split by pattern and not read as a Tcl list
    if {![regexp {^(\S+) (\S+)$} $tap -> net_name driver]} {
        error "ECO slacks: unread line: $tap"
    }
    if {[string match PIN:* $driver]} {
        set pin [get_ports [string range $driver 4 end]]
    } else {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "ECO slacks: no net $net_name in the released layout"
        }
        set output ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] getName] eq $driver} {
                set output "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$output eq ""} {
            error "ECO slacks: $driver drives no output on $net_name"
        }
        set pin [get_pins $output]
    }
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e29} {
        set slack unconstrained
    } else {
        set slack [format %.4f $slack]
    }
    lappend lines "$net_name $slack"
}
set lines [lsort -unique $lines]
if {![llength $lines]} {
    error "ECO slacks: the patch taps no released net"
}
set handle [open $::env(ECO_SLACKS) w]
puts $handle [join $lines "\n"]
close $handle
puts "ECO slacks: [llength $lines] released nets"
