# Plain SDC of one mode, written from the project's constraints on the final layout
#   env: FLOW_KIT, TOOL_THREADS, HANDOFF_DB, HANDOFF_SPEF, HANDOFF_SDC, HANDOFF_MODE,
#        HANDOFF_MACRO_LIBS_SLOW, HANDOFF_MACRO_LIBS_FAST, HANDOFF_OUT (file)

source $::env(FLOW_KIT)
set_thread_count $::env(TOOL_THREADS)

# Slow and fast corners
# The port budgets take a register at the mean clock arrival as their
# reference pin, and it is picked over both corners, as sign-off reads them.
define_corners slow fast
foreach library [concat [kit_liberty SS] $::env(HANDOFF_MACRO_LIBS_SLOW)] { read_liberty -corner slow $library }
foreach library [concat [kit_liberty FF] $::env(HANDOFF_MACRO_LIBS_FAST)] { read_liberty -corner fast $library }
read_db $::env(HANDOFF_DB)
read_spef -corner slow $::env(HANDOFF_SPEF)
read_spef -corner fast $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(HANDOFF_OUT)
