# Synthesis of one level with gatesyn
#   env: SYNTH_TOP, SYNTH_RTL (files), SYNTH_SDC, SYNTH_OUT (folder), SYNTH_THREADS,
#        SYNTH_KIT (kit script), SYNTH_SDC_DIR (folder the SDC may source from),
#        SYNTH_CLOCK_GATE (optional: gate cell and least register bits behind one)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
source $::env(SYNTH_KIT)
set_thread_count $::env(SYNTH_THREADS)

# Slow corner, three flavours, SRAM last
# The first library sets the units (ps, fF); the SRAM view is in ns and
# is converted on reading.
read_liberty -dont_use $kit(dont_use) [kit_liberty SS {LVT RVT SLVT}]
read_liberty $kit(sram_lib)
read_lef $kit(tech_lef)
read_lef [kit_cell_lefs]
read_lef $kit(sram_lef)

set_tie_cells -high $kit(tie_high) -low $kit(tie_low) -per_port

# SLVT leaks most; a leakage price keeps it to the paths that need it.
set_layout_estimate -figures {leak_price 0.25}

# Registers as written
# Keep every register of the RTL under its name and polarity, so that the
# signoff RTL check and the equivalence job pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates in place of register enables
# The inferred gates come with SE tied low; the scan swap moves it to
# test_mode. The equivalence job needs the hints to pair gated registers.
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
    lassign $::env(SYNTH_CLOCK_GATE) gate_cell gate_bits
    set_clock_gating -cells $gate_cell -min_bits $gate_bits
}

synthesize -effort medium -stages [file join $out stages]
write_hints [file join $out hints]

report_results > [file join $out results.txt]
report_cell_usage > [file join $out cells.txt]
report_estimate > [file join $out estimate.txt]
report_checks -path_count 20 > [file join $out checks.txt]
write_register_record [file join $out registers.tsv]
write_netlist [file join $out $top.v]
