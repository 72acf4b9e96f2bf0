set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(BUILD)
set handoff $::env(HANDOFF)
set corner $::env(CORNER)
set mode $::env(MODE)
source flow/constraints.tcl

# CONSTRAINTS OF ONE MODE AND CORNER
# The port budgets count from a register's clock arrival, which differs between corners, so each
# corner gets its own file
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells macros
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$macros.lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
read_spef $handoff/jujuy_sf_$corner.spef

set written $handoff/logs/sdc_${mode}_${corner}_written.sdc
write_sdc -digits 6 $written

# REFERENCE PINS TO NUMBERS
# An input's delay adds the reference register's launch arrival (late for -max, early for -min);
# an output's delay subtracts its capture arrival (early for -max, late for -min). A line that
# names a reference pin in any other form stops the script.
set source [open $written]
set lines [split [read -nonewline $source] "\n"]
close $source

set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay -reference_pin \[get_pins \{(.+)\}\] (\[get_ports \{\S+\}\])$}
set resolved {}
set references {}
foreach line $lines {
    if {[string first "-reference_pin" $line] < 0} {
        lappend resolved $line
        continue
    }
    if {![regexp $pattern $line -> command budget clock side reference ports]} {
        error "unexpected reference pin in: $line"
    }
    set launch [expr {$command eq "set_input_delay"}]
    set late [expr {$launch == ($side eq "-max")}]
    set arrival [get_property [get_pins $reference] [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
    set delay [expr {$launch ? $budget + $arrival : $budget - $arrival}]
    dict set references $clock $reference [expr {$late ? "late" : "early"}] $arrival
    lappend resolved [format "%s %.6f -clock \[get_clocks {%s}\] %s -add_delay %s" $command $delay $clock $side $ports]
}

# HEADER
set header [list \
    "# Constraints of mode $mode at the $corner corner, for the final netlist of jujuy_sf with the" \
    "# parasitics of this corner. With the Liberty model of the same corner, leave out the exceptions" \
    "# that name inner cells or pins; the mbist mode takes the func model." \
    "# Port budgets count from the register whose clock arrives nearest the mean of all registers." \
    "# Each is written here as a delay from the clock edge at the clock port: inputs add that" \
    "# register's arrival below, outputs subtract it."]
dict for {clock pins} $references {
    dict for {pin arrivals} $pins {
        lappend header [format "#   %s: register %s, early %.6f ns, late %.6f ns" $clock $pin \
            [dict get $arrivals early] [dict get $arrivals late]]
    }
}

set target $handoff/sdc/${mode}_${corner}.sdc
file mkdir [file dirname $target]
set output [open $target w]
puts $output [join [concat $header $resolved] "\n"]
close $output
puts "wrote $target: [dict size $references] clocks with reference pins resolved"
