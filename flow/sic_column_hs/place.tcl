# sic_column_hs global placement: the standard grade's, with the spares'
# kinds taken in turn, a micron kept free on each side of a spare and tie
# cells of bounded fanout (specification, Speed grade). The cbank group
# stands in the middle of the band, where M5's supply vias already take M2
# tracks; with the flops in one column and half a micron between spares, as
# in the standard grade, its pins put M2 over capacity at global route.

set spare_tie_fanout 16
set spare_mixed 1
set spare_gap 1.0
grade_source flow/sic_column/place.tcl
