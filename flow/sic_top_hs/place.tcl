# sic_top_hs placement: the standard grade's, with the spares' kinds taken
# in turn, a micron kept free on each side of a spare and tie cells of
# bounded fanout (specification, Speed grade)

set spare_tie_fanout 16
set spare_mixed 1
set spare_gap 1.0
grade_source flow/sic_top/place.tcl
