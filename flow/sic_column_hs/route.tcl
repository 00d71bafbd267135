# sic_column_hs detailed route: the standard grade's stage, with each SRAM
# input pad chosen by the setup slack of its pin
#
# At the grade's clock an HB3 behind the weak clear gate of the write data
# took 293 ps at the slow corner, so such a pin gets an HB1 where it has
# 150 ps of setup slack, or keeps the repair's 10 ps where even that does
# not fit.

set sram_pads {HB3xp67_ASAP7_75t_R 350 HB1xp67_ASAP7_75t_R 150}
grade_source flow/sic_column/route.tcl
