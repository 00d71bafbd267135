# sic_top_t4 session: the standard top's stage scripts with the four-tap
# derivative's settings
#   env: GRADE_STAGE (the standard stage script), and the stage's own

# Partition pins (specification, Partition budgets): their registers stand
# at the pins, and repair holds the top's side of each pin to its share.
set pin_register_density 0.5

# The broadcast's shared stage stands in the middle of the column copies
# that it feeds, so its longest hop is about half the spine. Left to
# placement, the basis stage went to the east end and its 1,000 um hop to
# u_column0 failed global route by 375 ps.
set shared_stage_density 0.5

# The downlink's stages stand at a quarter and three quarters of the width.
# At 30% the port segments are 372 um, and global route failed the dl_in
# paths by up to 125 ps behind the delay cells of their hold repair.
set downlink_stage 0.25

# The budgets are held at placement, after the tree and on the final
# stage's extracted wires, not on the global routes. There the tree's
# estimate spread the spine's registers by up to 100 ps (about 50 ps once
# extracted), hold repair padded the merge's pair inputs with up to four
# delay cells, and the stage failed its setup floor on budgets alone. The
# final stage buffers those paths again within the budget.
if {$::env(GRADE_STAGE) in {flow/sic_top/place.tcl flow/sic_top/cts.tcl flow/sic_top/final.tcl}} {
    set pin_budget_share 0.35
}

# Setup repair after the tree keeps 5 ps in hand instead of 20, which took
# 389 buffers off the top's placed cells (34,617 to 34,228) for the same
# slack at the end.
set tree_setup_margin 5

# The channels are 19 um taller than the standard grade's, and the south
# pins' nets across the middle channel read up to 367 ps of slew at
# sign-off at the usual width. Sign-off's extraction also read two spine
# nets 4% over the slew limit that the final stage's own had passed.
set port_net_width 0.064
set final_slew_margin 10

source flow/lib/grade.tcl
grade_stage $::env(GRADE_STAGE)
