# ERROR_MASK at 0x024 and STATUS.ERROR, on the register block's spares
#
# The netlist is flat, so the change is made at the registers of the RTL
# and at the port nets, which keep their names. The kit's scan flops have
# only QN, so a register's net carries its complement.

proc register_n {name} { eco_register_output u_regs.$name }
proc haddr {bit} { eco_port_net "ahb_haddr\[$bit\]" }
set block [ord::get_db_block]
set hresetn [eco_port_net hresetn]
set hclk [[$block findBTerm hclk] getNet]
lassign [lmap bit {0 1 2 3 4} { register_n "phase_select\[$bit\]" }] ps0_n ps1_n ps2_n ps3_n ps4_n

# Address 0x024 in the refused decode
# The decode's loads of haddr[5] see 0 at 0x024, which it then takes for
# 0x004 (CTRL: mapped, writable, not TONES); phase_select keeps the pin
# and takes 9.
set low_zero [eco_gate address_low_zero NOR4xp25 [dict create A [haddr 0] B [haddr 1] C [haddr 3] D [haddr 4]]]
set middle_zero [eco_gate address_middle_zero NOR4xp25 [dict create A [haddr 6] B [haddr 7] C [haddr 8] D [haddr 9]]]
set high_zero [eco_gate address_high_zero NOR2xp33 [dict create A [haddr 10] B [haddr 11]]]
set not_mask_address [eco_gate not_mask_address NAND4xp25 [dict create A $low_zero B $middle_zero C $high_zero D [haddr 2]]]
set decode_haddr5 [eco_gate decode_haddr5 AND2x2 [dict create A [haddr 5] B $not_mask_address]]
set moved [eco_move_loads [haddr 5] $decode_haddr5 "u_regs.phase_select*"]
if {$moved == 0} { flow_fail "no load of ahb_haddr\[5\] in the refused decode" }
eco_note "ahb_haddr\[5\]: $moved loads of the refused decode moved"

# phase_select 9 (ERROR_MASK) and 6 (STATUS)
set mask_low [eco_gate select_mask_low NOR2xp33 [dict create A $ps0_n B $ps3_n]]
set mask_high [eco_gate select_mask_high AND3x1 [dict create A $ps1_n B $ps2_n C $ps4_n]]
set select_mask [eco_gate select_mask AND2x2 [dict create A $mask_low B $mask_high]]
set not_select_mask [eco_gate not_select_mask INVx1 [dict create A $select_mask]]
set status_low [eco_gate select_status_low NOR2xp33 [dict create A $ps1_n B $ps2_n]]
set status_high [eco_gate select_status_high AND3x1 [dict create A $ps0_n B $ps3_n C $ps4_n]]

# error_mask: set by hresetn, written in the data phase of a write at 9
set write_mask [eco_gate write_mask NOR2xp33 [dict create A [register_n write_phase] B $not_select_mask]]
set not_write_mask [eco_gate not_write_mask INVx1 [dict create A $write_mask]]
set in_reset [eco_gate in_reset INVx1 [dict create A $hresetn]]
set mask {}
set mask_n {}
for {set bit 0} {$bit < 8} {incr bit} {
    set next [eco_gate mask_next_$bit AO221x1 [dict create A1 $write_mask A2 [eco_port_net "ahb_hwdata\[$bit\]"] \
        B1 $not_write_mask C $in_reset]]
    set state_n [eco_flop error_mask_$bit "u_regs.error_mask\[$bit\]" $hclk $next]
    set value [eco_gate mask_$bit INVx1 [dict create A $state_n]]
    eco_connect $next B2 $value
    lappend mask $value
    lappend mask_n $state_n
}

# Read data
# ahb_hrdata's reset leg forces zero at 9, and bits 7 to 0 take the mask
# in its place.
set moved [eco_gate_reset_loads $hresetn "u_regs.ahb_hrdata*" $select_mask $not_select_mask]
eco_note "reset leg of ahb_hrdata: $moved loads moved"
set read_mask [eco_gate read_mask AND2x2 [dict create A $select_mask B $hresetn]]

# STATUS bit 2: any flag whose mask bit is set
set flags_n [lmap bit {0 1 2 3 4 5 6 7} { register_n "error_flags\[$bit\]" }]
set pairs {}
foreach low {0 2 4 6} {
    set high [expr {$low + 1}]
    lappend pairs [eco_gate flagged_$low$high OAI22xp5 [dict create A1 [lindex $flags_n $low] A2 [lindex $mask_n $low] \
        B1 [lindex $flags_n $high] B2 [lindex $mask_n $high]]]
}
set flagged [eco_gate flagged OR4x1 [dict create A [lindex $pairs 0] B [lindex $pairs 1] C [lindex $pairs 2] D [lindex $pairs 3]]]
set flagged_out [eco_gate flagged_out_of_reset AND2x2 [dict create A $flagged B $hresetn]]
set status_error [eco_gate status_error AND3x1 [dict create A $status_low B $status_high C $flagged_out]]

for {set bit 7} {$bit >= 0} {incr bit -1} {
    set register [eco_register "u_regs.ahb_hrdata\[$bit\]"]
    set old [eco_cut [$register findITerm D]]
    set inputs [dict create A1 $old A2 $old B1 $read_mask B2 [lindex $mask $bit]]
    set kind AO22x1
    if {$bit == 2} {
        dict set inputs C $status_error
        set kind AO221x1
    }
    eco_join [$register findITerm D] [eco_gate read_$bit $kind $inputs [list $register]]
}
