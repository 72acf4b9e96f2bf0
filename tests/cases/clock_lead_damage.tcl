# Copy of a final DEF with the radius-time table 0's SRAM clocked from one of its intake registers' leaf
# nets, so that its lead falls to about zero and the clock check fails on the SRAM lead band
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_def $::env(BUILD)/final.def
set block [ord::get_db_block]

set macro [$block findInst u_core.u_intake.u_rt0.u_macro]
if {$macro eq "NULL"} {
    error "no SRAM u_core.u_intake.u_rt0.u_macro in the DEF"
}
set leaf ""
foreach inst [$block getInsts] {
    if {[string match u_core.u_intake.* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        set leaf [[$inst findITerm CLK] getNet]
        break
    }
}
if {$leaf eq "" || $leaf eq "NULL"} {
    error "no intake register with a clock net"
}
foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$macro findITerm $pin]
    $iterm disconnect
    $iterm connect $leaf
}
file mkdir $::env(DAMAGED)
write_def $::env(DAMAGED)/final.def
puts "DAMAGE u_core.u_intake.u_rt0.u_macro clock pins moved to [$leaf getName]"
