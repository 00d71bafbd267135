# Extraction of a routed top from its DEF by OpenROAD, with the platform's
# via resistances, as sign-off extracts it
#   env: FLOW_KIT, TOOL_THREADS, EXTRACT_DEF, EXTRACT_SPEF, TOP_COLUMN_LEF
#
# The layout stages' own extraction reads other capacitances than
# sign-off's: on the derivative's routed top sign-off read each net's at
# 0.61 to 1.30 times the final stage's (0.92 on the mean), the downlink
# hop's launch clock 33 ps later and its setup slack 37.9 ps worse. This extraction gave
# sign-off's capacitance on every net of that top, and the repair that
# follows it times the routed top on it.

source $::env(FLOW_KIT)
set_thread_count $::env(TOOL_THREADS)

read_lef $kit(tech_lef)
foreach lef [kit_cell_lefs] { read_lef $lef }
read_lef $::env(TOP_COLUMN_LEF)
read_def $::env(EXTRACT_DEF)

# Via resistances
# The platform gives them in its wire script in kilohms, for estimates
# only; the technology LEF has none. Each cut layer named there takes its
# value in ohms, and a script without them stops the extraction.
set channel [open $kit(rc_script)]
set cuts 0
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
        set layer [[ord::get_db_tech] findLayer $name]
        if {$layer eq "NULL"} { error "extract: the wire script names $name, which the technology lacks" }
        $layer setResistance [expr {$kilohms * 1000.0}]
        incr cuts
    }
}
close $channel
if {$cuts == 0} { error "extract: no via resistance in $kit(rc_script)" }
puts "extract: $cuts cut layers take the wire script's resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
