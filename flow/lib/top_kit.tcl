# Kit script for the synthesis of sic_top: the partition is a cell of its slow view

source [file join [file dirname [info script]] asap7.tcl]

# Synthesis reads the macro views last, from kit(sram_lib) and kit(sram_lef).
lappend kit(sram_lib) $::env(TOP_COLUMN_LIB_SLOW)
lappend kit(sram_lef) $::env(TOP_COLUMN_LEF)

# The core reset synchronizer needs flops with an asynchronous clear. They
# stay out of the scan chains, so they need no scan twin.
set kit(dont_use) [lsearch -all -inline -not $kit(dont_use) DFFASRHQN*]
