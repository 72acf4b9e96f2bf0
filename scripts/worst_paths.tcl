# Worst setup and hold path of each path class on the routed database, for one corner and mode.
# Reads the routed DEF, the mode's constraints and a SPEF extracted for that corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD)
set corner $::env(CORNER)
set mode $::env(MODE)
set spef $::env(SPEF)

# DESIGN
set views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $views $corner] cells macros
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# The flow platform's copy of a view where it has one, as sign-off reads them, or the kit's own
# release with LIBRARIES=kit; the two standard-cell releases differ by up to 0.2 ns on long paths
proc liberty {kit_file} {
    global platform
    set copy $platform/lib/[file tail $kit_file]
    if {$::env(LIBRARIES) eq "platform" && [file exists $copy]} {
        return $copy
    }
    return $kit_file
}
read_liberty [liberty $kit/sg13g2_stdcell/lib/$cells.lib]
foreach macro $::env(MACROS) {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
    read_liberty [liberty $kit/sg13g2_sram/lib/${macro}_$macros.lib]
}
read_def $build/final.def
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
suppress_message STA 1010

# PATH CLASSES
set flops [get_cells -hier -filter {ref_name =~ sg13g2_sdf*}]
set srams [get_cells -hier -filter {ref_name =~ RM_IHPSG13_*}]
set flop_data [get_pins -of_objects $flops -filter {direction == input && is_clock == 0 && name != RESET_B}]
set flop_resets [get_pins -of_objects $flops -filter {name == RESET_B}]
set flop_clocks [get_pins -of_objects $flops -filter {is_clock == 1}]
set sram_inputs [get_pins -of_objects $srams -filter {direction == input && is_clock == 0}]
set sram_clocks [get_pins -of_objects $srams -filter {is_clock == 1}]
set gates [get_cells -hier -filter {ref_name =~ sg13g2_slgcp*}]
set gate_enables [get_pins -of_objects $gates -filter {direction == input && is_clock == 0}]
set scan_enables [get_pins -of_objects [concat $flops $gates] -filter {name == SCE}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

set classes [list \
    "register to register" [list -from $flop_clocks -to $flop_data] \
    "reset recovery" [list -to $flop_resets] \
    "input to register" [list -from $inputs -to $flop_data] \
    "register to output" [list -from $flop_clocks -to $outputs] \
    "input to output" [list -from $inputs -to $outputs] \
    "candidate bus in" [list -from [get_ports cand_in*]] \
    "candidate bus out" [list -to [get_ports cand_out*]] \
    "SRAM read" [list -from $sram_clocks] \
    "SRAM inputs" [list -to $sram_inputs] \
    "clock-gate enables" [list -to $gate_enables] \
    "scan enable" [list -from [get_ports scan_en] -to $scan_enables] \
    "fabric to core" [list -from [get_clocks fabric_clk] -to [get_clocks core_clk]] \
    "core to fabric" [list -from [get_clocks core_clk] -to [get_clocks fabric_clk]] \
]

# WORST PATHS
# One line a class and check; an empty class is printed as such, not skipped
proc worst {side filter} {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side {*}$filter -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

puts "WORST PATHS corner $corner, mode $mode, parasitics [file tail $spef], libraries $::env(LIBRARIES)"
puts [format "%-22s %-5s %9s  %s" class check "slack ns" "startpoint -> endpoint"]
foreach {label filter} $classes {
    foreach side {max min} check {setup hold} {
        set path_end [worst $side $filter]
        if {$path_end eq ""} {
            puts [format "%-22s %-5s %9s  %s" $label $check "-" "no constrained path"]
            continue
        }
        set start [get_full_name [get_property $path_end startpoint]]
        set end [get_full_name [get_property $path_end endpoint]]
        puts [format "%-22s %-5s %9.3f  %s -> %s" $label $check [get_property $path_end slack] $start $end]
    }
}

# PATH DETAIL
# The full worst setup path of the register and SRAM classes, and worst hold path of the SRAM inputs
foreach {label side} {"register to register" max "SRAM read" max "SRAM inputs" min "input to register" max} {
    puts "\nPATH $label ([expr {$side eq "max" ? "setup" : "hold"}])"
    report_checks -path_delay $side {*}[dict get $classes $label] -format full_clock_expanded -digits 3
}
