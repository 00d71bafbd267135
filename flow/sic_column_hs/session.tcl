# sic_column_hs session: the standard partition's stage scripts with the
# speed grade's constraints, outline, placement and routing
#   env: GRADE_STAGE (the standard stage script), and the stage's own

set grade_sdc [dict create constraints/sic_column.sdc constraints/sic_column_hs.sdc]
set grade_scripts [dict create flow/sic_column/floorplan.tcl flow/sic_column_hs/floorplan.tcl \
    flow/sic_column/place.tcl flow/sic_column_hs/place.tcl flow/sic_column/route.tcl flow/sic_column_hs/route.tcl]
source flow/lib/grade.tcl
grade_stage $::env(GRADE_STAGE)
