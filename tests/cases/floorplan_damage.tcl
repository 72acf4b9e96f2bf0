set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# LANE 0 NEGATIVE BANK TURNED R0
foreach inst [$block getInsts] {
    if {[regexp {lane[^0-9.]*0\D.*u_bank_neg} [$inst getName]]} {
        set box [$inst getBBox]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation [$box xMin] [$box yMin]
    }
}

# SEG_VALID ON THE WEST EDGE
set pin [lindex [[$block findBTerm seg_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 [expr {[[$block getDieArea] yMax] / 2}] $width [expr {[[$block getDieArea] yMax] / 2 + $height}]

# CHAIN 3 CUT AFTER ITS FIRST FLOP
set first [lindex [lsearch -all -inline -not [lmap iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
    expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : ""}}] ""] 0]
set second [lsearch -all -inline -not [lmap iterm [[[[$first getInst] findITerm Q] getNet] getITerms] {
    expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : ""}}] ""]
foreach iterm $second {
    $iterm disconnect
}

# SPARE GATE INPUT LEFT FLOATING
set spare_gate [$block findInst spare_lane0_channel_nand2_0]
if {$spare_gate eq "NULL"} {
    error "no spare gate spare_lane0_channel_nand2_0 in $::env(GOOD_DEF)"
}
[$spare_gate findITerm B] disconnect

# SPARE FLOP LEFT OFF ITS CHAIN
# The chain runs on past the flop, whose own scan input is left open
set spare_flop [$block findInst spare_ahb_flop_0]
if {$spare_flop eq "NULL"} {
    error "no spare flop spare_ahb_flop_0 in $::env(GOOD_DEF)"
}
set scan_input [[$spare_flop findITerm SCD] getNet]
foreach iterm [[[$spare_flop findITerm Q] getNet] getITerms] {
    if {[$iterm getInst] ne $spare_flop} {
        $iterm disconnect
        $iterm connect $scan_input
    }
}
[$spare_flop findITerm SCD] disconnect

# VDD PIN ON TOPMETAL2
set vdd [$block findBTerm VDD]
set extra [odb::dbBPin_create $vdd]
odb::dbBox_create $extra [[ord::get_db_tech] findLayer TopMetal2] 100000 [expr {[[$block getDieArea] yMax] - 10000}] 110000 [[$block getDieArea] yMax]
$extra setPlacementStatus FIRM

write_def $::env(BAD_DEF)
