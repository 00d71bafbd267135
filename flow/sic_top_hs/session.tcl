# sic_top_hs session: the standard top's stage scripts with the speed
# grade's placement
#   env: GRADE_STAGE (the standard stage script), and the stage's own

set grade_scripts [dict create flow/sic_top/place.tcl flow/sic_top_hs/place.tcl]
source flow/lib/grade.tcl
grade_stage $::env(GRADE_STAGE)
