# sic_column_hs floorplan: the standard grade's stage in the standard
# grade's outline
#
# The standard stage sizes the outline from the netlist at 52% utilization,
# which gives the grade's larger netlist a wider partition. The grade keeps
# the standard grade's outline (specification, Speed grade), so the outline
# call takes it, and the stage's own width and height, which place the SRAM
# row, the pins and the blockages after it, follow.

set grade_outline {263.520 168.480}
rename initialize_floorplan grade_initialize_floorplan
proc initialize_floorplan {args} {
    global grade_outline
    lassign $grade_outline width height
    set site [lindex $args [expr {[lsearch -exact $args -site] + 1}]]
    uplevel 1 [list set width $width]
    uplevel 1 [list set height $height]
    grade_initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
}
grade_source flow/sic_column/floorplan.tcl
