# sic_column power grid
#
# M1 rails with M2 laid over them, as usual in ASAP7, tied to M5 straps
# and those to M6 straps, which are the block's supply pins. The SRAMs'
# M4 rails reach the M5 straps that run over them.

set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# A rotated SRAM's M4 rails run parallel to the M5 straps, so they are
# tied to the M6 straps across them instead.
set rotated_orientations [lmap orient $sram_orientations { if {$orient in {R0 MY}} continue; set orient }]
if {[llength $rotated_orientations]} {
    define_pdn_grid -name sram_rotated -voltage_domains CORE -macro -cells $sram_master -orient $rotated_orientations \
        -halo {2.0 2.0 2.0 2.0}
    add_pdn_connect -grid sram_rotated -layers {M4 M6}
}

pdngen
