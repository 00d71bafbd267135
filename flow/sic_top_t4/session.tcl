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

# No slew margin in the final repair, and setup repaired again after it
# Its slew repair runs after its setup repair. With 10% in hand it put two
# buffers on a 650 um hop of the broadcast's shared stage, which then missed
# setup by 19 ps. With none it still put two on the hop from the shared
# stage's bs_data[4] to u_column4 and u_column0 (543 um), which missed setup
# by 32.0 ps on the final extraction, so the setup repair runs again after it.
set final_setup_after_slew 1

# Port net rule
# The channels are 19 um taller than the standard grade's, and the south
# pins' nets across the middle channel read up to 367 ps of slew at
# sign-off while their spacing rule was lost. The rule is made with its
# layers and values as pairs, which the router reads, at the usual width.
set port_rule_pairs 1

# South pins
# The south row's middle channel is 11.232 um wide and 188 um long, and
# with the south pins below it their 135 nets filled it: the router laid
# many on M5 and M3, and sign-off read up to 504 ps of slew at the input
# buffers behind them (limit 320 ps), whose wires only the port's outside
# driver turns. The pins are spread over 56 um of the south edge on M7
# instead, clear of the mesh's straps, so that most nets run straight up on
# M7 over the partitions beside the channel, which block M1 to M6 only.
# They keep the port rule. Global route keeps a net whose rule asks for
# more than two M7 tracks off M7 altogether, so any wider or more widely
# spaced rule put these nets back into the channel (up to 442 ps). The
# worst input buffer now reads 167 ps (run t4-pins-1).
set south_pin_span 56.0
set south_pin_layers M7

# Mesh
# At the usual offset a pair of the mesh's M7 straps runs down the middle of
# the south row's middle channel. Half a pitch on puts it at the channel's
# east edge and leaves the middle to the port nets.
set mesh_m7_offset 9.72

# Each spare group has 336 tied inputs. On one tie cell the monitor's group
# read 331.6 ps of slew at the fast corner at sign-off, so a tie cell takes
# at most 128 of them.
set spare_tie_fanout 128

# Clock gates of the register block
# Their registers lie up to 100 um apart (46 um in the standard top), and
# the gates drove 15 or 16 of them directly at about 50 ps on the tree's
# placement estimate; routed, one read 80 ps at the slow corner and 67 ps
# at sign-off's typical corner (limit 60). A slew limit at the register
# pins has the tree builder split such gates' registers under leaf buffers.
set tree_sink_slew 60

# Hold repair's delay cells
# The two smaller delay cells drive a long net with a slew of up to 240 ps
# at the slow corner, where they take up to 165 ps each. Hold repair in the
# final stage sized the downlink inputs' port buffers down to them and put
# more of them on those paths, and sign-off then read the downlink's first
# stage 21 ps short of setup. With the two larger cells alone the same
# build kept +14.6 ps of flat setup.
set hold_cell_sizes {3 4}

# Global route estimate
# The global routes' own pricing of the clock trunks put the spine's
# registers 60 to 110 ps later than the tree's placement estimate, which
# the final extraction follows within 30 ps, and setup repair there began
# from -190 to -260 ps. Its slew repair then put one more buffer on about
# 3,300 nets behind the tree's repeaters, 2,200 more than with gcell
# centres and the trunks priced as at placement.
if {$::env(GRADE_STAGE) eq "flow/sic_top/groute.tcl"} {
    set_global_route_estimate centers
}

source flow/lib/grade.tcl
grade_stage $::env(GRADE_STAGE)
