set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(BUILD)
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set view $::env(VIEW)
set sdc $::env(SDC)

# VIEW OF ONE CORNER
# database: the final database in the router; netlist: the hand-off netlist in a plain STA;
# model: the hand-off Liberty model inside a wrapper of the same ports, in a plain STA
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells macros
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
if {$view eq "model"} {
    read_liberty $::env(MODEL)
    read_verilog $::env(WRAPPER)
    link_design handoff_model
} else {
    foreach macro $::env(MACROS) {
        read_liberty $kit/sg13g2_sram/lib/${macro}_$macros.lib
    }
    if {$view eq "database"} {
        read_db $build/final.odb
    } else {
        read_verilog $handoff/jujuy_sf.v
        link_design jujuy_sf
    }
}

# CONSTRAINTS
# The model has no inner cells, so its copy leaves out the design name and the exceptions between
# inner registers
set ::clock_tree_built 1
if {$view eq "model"} {
    set source [open $sdc]
    set text [string map [list "\\\n" " "] [read $source]]
    close $source
    set kept [lsearch -all -inline -not -regexp [split $text "\n"] {^current_design |get_cells|get_pins}]
    set sdc $::env(WORK)/model_[file tail $sdc]
    set copy [open $sdc w]
    puts $copy [join $kept "\n"]
    close $copy
}
read_sdc $sdc
if {$view ne "model"} {
    read_spef $handoff/jujuy_sf_$corner.spef
}

# Paths from the reset inputs get a group of their own: under a max delay, the router files a path that
# ends at a recovery check under asynchronous and plain OpenSTA under path delay, so their group figures
# would not compare
group_path -name {reset inputs} -from [get_ports {rst_n hresetn}]

# Delay semantics: with GATE_INPUTS=apart the router times a gate's inputs one by one, as plain OpenSTA does
if {[info exists ::env(GATE_INPUTS)] && $::env(GATE_INPUTS) eq "apart"} {
    source tools/timing_semantics.tcl
    time_gate_inputs_apart
}

puts "CHECK_SETUP BEGIN"
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
puts "CHECK_SETUP END"

# WORST SLACK OF EACH PATH GROUP
foreach group [sta::path_group_names] {
    foreach side {max min} {
        foreach path [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1] {
            puts [format "GROUP {%s} %s %.4f %s" $group $side [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
}

# WORST SLACK THROUGH EACH PORT
# The worst over the path groups; a port that no path starts or ends at gets a dash, so an unread
# input is not read as timed
proc port_slack {port side} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side]
    }
    if {![llength $paths]} {
        return "-"
    }
    return [format %.4f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}

set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    puts [format "PORT %s %s %s %s" $name [get_property $port direction] [port_slack $port max] [port_slack $port min]]
}

# CANDIDATE BUS STAGES
# Each bit must pass exactly two registers: the one that its input reaches and the one that drives
# its output, joined by one path
if {$view eq "netlist" && [info exists ::env(CANDIDATES)]} {
    for {set bit 0} {$bit < 192} {incr bit} {
        set first [get_property [lindex [find_timing_paths -from [get_ports "cand_in\[$bit\]"]] 0] endpoint]
        set last [get_property [lindex [find_timing_paths -to [get_ports "cand_out\[$bit\]"]] 0] startpoint]
        regsub {/[^/]+$} [get_full_name $first] {} first_cell
        regsub {/[^/]+$} [get_full_name $last] {} last_cell
        set middle [find_timing_paths -from [get_pins $first_cell/CLK] -to [get_pins $last_cell/D] -path_delay min_max]
        set slacks [lmap path $middle {format %.4f [get_property $path slack]}]
        puts [format "CANDIDATE %d %s %s %s" $bit $first_cell $last_cell [join $slacks ,]]
    }
}
