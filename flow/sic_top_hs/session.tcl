# sic_top_hs session: the standard top's stage scripts with the speed
# grade's placement
#   env: GRADE_STAGE (the standard stage script), and the stage's own

# Hold repair's delay cells
# The two smaller delay cells drive a long net with a slew of up to 324 ps
# at sign-off's corner. Hold repair put HB1 cells in front of four cx_data
# output pins, whose slew limit is 320 ps, so only the two larger cells
# are used, as in the derivative's top.
set hold_cell_sizes {3 4}

set grade_scripts [dict create flow/sic_top/place.tcl flow/sic_top_hs/place.tcl]
source flow/lib/grade.tcl
grade_stage $::env(GRADE_STAGE)
