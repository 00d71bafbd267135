# Top of the four-tap derivative: sic_top_t4 with eight sic_column_t4 partitions
#
# make t4-top-place        every stage up to the placed top
# make t4-top-route        the top to its final database: the final stage (8_final),
#                          then repair on sign-off's extraction (9_repair)
# make t4-top-gds          the top's GDS, merged with the partition's
# make signoff-top-t4      sign-off of the top
# make own-checks-top-t4   the own checks on the routed top, partition pin budgets too
# make pin-budgets-t4      the top's side of every partition pin against its budget
# make t4-top-picture      picture of the routed top
# make t4-top-coupled-timing  flat timing with a bound on crosstalk (not an own check)
# make t4-top-ci           CI: the top synthesized on the placed partition's views, early sign-off
#
# The standard top's rules and stage scripts build it, run by make again
# with the derivative's folder, its patched spine RTL, the partition's
# views and a session script with the derivative's settings. T4_TOP_VIEWS
# may point at the partition's placed views (views_placed) while its
# routed ones are not there yet.

T4_TOP_BUILD ?= $(T4_TOP)
T4_TOP_VIEWS ?= $(T4_COLUMN)/views
T4_TOP_FILES := flow/lib/grade.tcl $(wildcard flow/sic_top_t4/*.tcl)
T4_TOP_RTL = $(addprefix $(T4_SOURCE)/rtl/,sic_top.v sic_seq.v sic_bcast.v sic_merge.v sic_mon.v sic_regs.v \
	sic_regs_core.v sic_dlpipe.v sic_rstgen.v sic_sync.v)

# The partition's GDS joins only the GDS stage's stamp, so that the layout
# stages can run on its placed views before it is routed.
T4_TOP_COLUMN_FILES = $(addprefix $(T4_TOP_VIEWS)/,sic_column.lef sic_column_slow.lib sic_column_fast.lib) $(T4_TOP_FILES)
T4_TOP_FINAL = $(T4_TOP_BUILD)/9_repair
T4_TOP_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(T4_TOP_BUILD) TOP_TREE_SETUP_MARGIN= TOP_RTL="$(T4_TOP_RTL)" \
	TOP_COLUMN_VIEWS=$(T4_TOP_VIEWS) TOP_COLUMN_LEF=$(T4_TOP_VIEWS)/sic_column.lef \
	TOP_COLUMN_LIB_SLOW=$(T4_TOP_VIEWS)/sic_column_slow.lib TOP_COLUMN_LIB_FAST=$(T4_TOP_VIEWS)/sic_column_fast.lib \
	TOP_COLUMN_GDS=$(T4_COLUMN)/sic_column.gds TOP_COLUMN_FILES="$(T4_TOP_COLUMN_FILES)" \
	TOP_FLAT_COLUMN_NETLIST=$(T4_COLUMN)/8_route.v TOP_FLAT_COLUMN_SPEF=$(T4_COLUMN)/8_route.spef \
	GRADE_SESSION=flow/sic_top_t4/session.tcl \
	TOP_FINAL=$(T4_TOP_FINAL) TOP_FINAL_SPEF=$(T4_TOP_FINAL)_rc.spef \
	BREAKDOWN_COLUMN=$(T4_COLUMN)/8_route BREAKDOWN_TOP=$(T4_TOP_FINAL) REPORTS=$(BUILD)/reports_t4

.PHONY: pin-budgets-t4 own-checks-top-t4 t4-top-picture t4-top-ir t4-top-coupled-timing t4-top-ci

# The partition is made first. T4_TOP_AFTER= leaves it as it stands, for a
# top built while the partition's own build is at work.
T4_TOP_AFTER ?= t4-column-views
T4_TOP_GDS_AFTER ?= t4-column-gds

t4-top-synth: t4-src $(T4_TOP_AFTER)
	$(T4_TOP_MAKE) top-synth

t4-top-place: t4-src $(T4_TOP_AFTER)
	$(T4_TOP_MAKE) top-place

t4-top-cts: t4-src $(T4_TOP_AFTER)
	$(T4_TOP_MAKE) top-cts

# The final stage's extraction read the downlink hop's setup 37.9 ps better
# than sign-off (the launch clock 33 ps early), so the routed top is
# repaired on sign-off's extraction (9_repair).
t4-top-route: t4-src $(T4_TOP_AFTER)
	$(T4_TOP_MAKE) top-route top-repair

t4-top-gds: t4-top-route $(if $(T4_TOP_AFTER),$(T4_TOP_GDS_AFTER))
	$(T4_TOP_MAKE) top-gds

signoff-top-t4: signoff-column-t4 t4-top-gds
	signoff run signoff/sic_top_t4.toml $(SIGNOFF_FLAGS)

# CI: the top synthesized on the views of the partition that t4-column-ci
# placed, and early sign-off on that netlist
t4-top-ci: T4_TOP_VIEWS = $(T4_COLUMN)/views_placed
t4-top-ci: t4-src
	$(T4_COLUMN_MAKE) column-views-placed
	$(T4_TOP_MAKE) top-synth
	signoff run signoff/sic_top_t4.toml --early $(T4_TOP_BUILD)/synth/sic_top.v \
	  -D views=$(T4_TOP_VIEWS) -D abstract=$(T4_TOP_VIEWS)/sic_column.lef

# Own checks on the routed top, taken as built (make -o), so that a check
# never starts a stage
own-checks-top-t4: t4-top-route pin-budgets-t4
	$(T4_TOP_MAKE) -o $(T4_TOP_FINAL).odb -o $(T4_COLUMN)/8_route.odb \
	  top-equiv-routed top-scan-sim check-channels slvt-top top-flat-timing cell-breakdown

# Partition pins: no listed miss
pin-budgets-t4:
	$(call check_pin_budgets,$(T4_TOP_FINAL),constraints/sic_top.sdc,$(T4_TOP_VIEWS)/sic_column_slow.lib,$(BUILD)/reports_t4/pin_budgets_sic_top_t4.txt,,$(T4_TOP_FINAL)_rc.spef)

# Bound on crosstalk, as for the standard top
t4-top-coupled-timing:
	$(T4_TOP_MAKE) -o $(T4_TOP_FINAL).odb top-coupled-timing

# Own drop estimate and the bump map as sign-off's power sources
t4-top-ir:
	$(T4_TOP_MAKE) -o $(T4_TOP_FINAL).odb top-ir

t4-top-picture:
	QT_QPA_PLATFORM=offscreen FLOW_KIT=flow/lib/asap7.tcl PICTURE_DEF=$(T4_TOP_FINAL).def PICTURE_WIRES=1 \
	TOP_COLUMN_LEF=$(T4_TOP_BUILD)/views/sic_column.lef PICTURE_PNG=doc/images/sic_top_t4_routed.png \
	openroad -no_splash -exit -threads $(TOOL_THREADS) flow/sic_top/picture.tcl > $(T4_TOP_BUILD)/logs/picture_routed.log 2>&1
