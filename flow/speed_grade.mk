# Speed grade: sic_column_hs and sic_top_hs at 1,105.92 MHz
#
# make hs-column-route     the grade's partition to its routed database and views
# make hs-top-route        the grade's top to its final database
# make signoff-column-hs   sign-off of the grade's partition
# make signoff-top-hs      sign-off of the grade's top
# make own-checks-hs       the project's own checks on both levels of the grade
# make hs-top-coupled-timing  flat timing of the grade with a bound on crosstalk (not an own check)
# make hs-column-ci        CI: the grade's partition through placement, early sign-off
# make hs-top-ci           CI: the grade's top synthesized on the placed partition's views, early sign-off
# make handoff-hs          the grade's views for chip integration
# make release-hs          the release bars on both levels of the grade
#
# The grade is built by the standard grade's rules and stage scripts, run
# by make again with the grade's folders, constraints and session script
# (GRADE_SESSION), which swaps in the grade's own files where they differ.
# Its builds live in build/sic_column_hs and build/sic_top_hs, so the
# standard grade's databases are never touched.

HS_COLUMN := $(BUILD)/sic_column_hs
HS_TOP := $(BUILD)/sic_top_hs
HS_COLUMN_FILES := flow/lib/grade.tcl $(wildcard flow/sic_column_hs/*.tcl) \
	constraints/sic_column.sdc constraints/sic_column_hs.sdc
HS_TOP_FILES := flow/lib/grade.tcl $(wildcard flow/sic_top_hs/*.tcl) constraints/sic_top.sdc

# Partition: every stamp also hashes the grade's own files.
HS_COLUMN_MAKE = $(MAKE) --no-print-directory COLUMN=$(HS_COLUMN) COLUMN_SDC=constraints/sic_column_hs.sdc \
	COLUMN_SESSION="$(COLUMN_SESSION) $(HS_COLUMN_FILES)" GRADE_SESSION=flow/sic_column_hs/session.tcl COLUMN_PAD_DRIVE_SPAN=0

# Top: the grade's partition views, GDS and flat netlist. The grade's own
# files join the partition's in every stage's stamp, hashed and never made.
HS_TOP_COLUMN_VIEWS := $(HS_COLUMN)/views
HS_TOP_COLUMN_FILES = $(addprefix $(HS_TOP_COLUMN_VIEWS)/,sic_column.lef sic_column_slow.lib sic_column_fast.lib) \
	$(HS_COLUMN)/sic_column.gds $(HS_TOP_FILES)
# The partition's views are exported by the top's rules, so each is given
# on the command line, which the environment cannot override.
# The grade's top is repaired on sign-off's extraction after its final stage
# (9_repair), with hold padding that setup cannot carry taken out first: on
# the layout of the mended RTL the final stage left rx_data and dl_in paths
# behind up to four HB3 cells, with 71 ps of hold slack at the fast corner
# and 11.4 ps short of setup at the slow one.
HS_TOP_FINAL = $(HS_TOP)/9_repair
HS_TOP_MAKE = $(MAKE) --no-print-directory TOP_BUILD=$(HS_TOP) TOP_TREE_SETUP_MARGIN= TOP_SDC=constraints/sic_top_hs.sdc \
	TOP_COLUMN_VIEWS=$(HS_TOP_COLUMN_VIEWS) TOP_COLUMN_LEF=$(HS_TOP_COLUMN_VIEWS)/sic_column.lef \
	TOP_COLUMN_LIB_SLOW=$(HS_TOP_COLUMN_VIEWS)/sic_column_slow.lib TOP_COLUMN_LIB_FAST=$(HS_TOP_COLUMN_VIEWS)/sic_column_fast.lib \
	TOP_COLUMN_GDS=$(HS_COLUMN)/sic_column.gds \
	TOP_COLUMN_FILES="$(HS_TOP_COLUMN_FILES)" TOP_FLAT_COLUMN_NETLIST=$(HS_COLUMN)/8_route.v \
	TOP_FLAT_COLUMN_SPEF=$(HS_COLUMN)/8_route.spef GRADE_SESSION=flow/sic_top_hs/session.tcl \
	TOP_FINAL=$(HS_TOP_FINAL) TOP_FINAL_SPEF=$(HS_TOP_FINAL)_rc.spef TOP_REPAIR_TRIM_HOLD=1 \
	BREAKDOWN_COLUMN=$(HS_COLUMN)/8_route BREAKDOWN_TOP=$(HS_TOP_FINAL) REPORTS=$(BUILD)/reports_hs

.PHONY: hs-top-coupled-timing hs-column-synth hs-column-placed hs-column-route hs-column-views hs-column-gds hs-column-ci \
	hs-top-ci hs-top-synth hs-top-place hs-top-cts hs-top-route hs-top-gds \
	signoff-column-hs signoff-top-hs signoff-hs own-checks-hs own-checks-column-hs own-checks-top-hs \
	hs-column-picture hs-top-picture hs-unit-paths hs-xtalk-classes handoff-hs release-hs

hs-column-synth:
	$(HS_COLUMN_MAKE) column-synth

hs-column-placed:
	$(HS_COLUMN_MAKE) column-placed

hs-column-route:
	$(HS_COLUMN_MAKE) column-route column-views

hs-column-views: hs-column-route

hs-column-gds:
	$(HS_COLUMN_MAKE) column-gds

hs-top-synth: hs-column-views
	$(HS_TOP_MAKE) top-synth

hs-top-place: hs-column-views
	$(HS_TOP_MAKE) top-place

hs-top-cts: hs-column-views
	$(HS_TOP_MAKE) top-cts

hs-top-route: hs-column-views
	$(HS_TOP_MAKE) top-route top-repair

hs-top-gds: hs-column-gds hs-top-route
	$(HS_TOP_MAKE) top-gds

# Sign-off
signoff-hs: signoff-column-hs signoff-top-hs own-checks-hs

signoff-column-hs: hs-column-gds hs-column-views
	signoff run signoff/sic_column_hs.toml $(SIGNOFF_FLAGS)

signoff-top-hs: signoff-column-hs hs-top-gds
	signoff run signoff/sic_top_hs.toml $(SIGNOFF_FLAGS)

# Own checks: the standard grade's, on the grade's databases. The routed
# databases are taken as built (make -o), so a check never starts a stage.
# The four-state run is on the RTL, which both grades share.
own-checks-hs: xcheck own-checks-column-hs own-checks-top-hs pin-budgets-hs

own-checks-column-hs: hs-column-route
	$(HS_COLUMN_MAKE) -o $(HS_COLUMN)/8_route.odb column-scan-sim column-sram-clock column-equiv-routed slvt-column
	python3 scripts/check_floorplan.py --def $(HS_COLUMN)/8_route.def --chains $(HS_COLUMN)/scan_chains.txt \
	  --flow flow/sic_column --lef $(FLOW_HOME)/platforms/asap7/lef

own-checks-top-hs: hs-top-route
	$(HS_TOP_MAKE) -o $(HS_TOP_FINAL).odb -o $(HS_COLUMN)/8_route.odb \
	  top-equiv-routed top-scan-sim check-channels slvt-top top-flat-timing cell-breakdown

# Bound on crosstalk, as for the standard top
hs-top-coupled-timing:
	$(HS_TOP_MAKE) -o $(HS_TOP_FINAL).odb top-coupled-timing

# Worst setup path by unit of the grade's routed levels
hs-unit-paths: hs-top-route
	$(HS_COLUMN_MAKE) REPORTS=$(BUILD)/reports_hs -o $(HS_COLUMN)/8_route.odb unit-paths-column
	$(HS_TOP_MAKE) -o $(HS_TOP_FINAL).odb unit-paths-top

# Pins that the router's crosstalk cure would flag on the top's global
# route, by class (the cure itself is off in the build)
hs-xtalk-classes: hs-top-route
	@mkdir -p $(BUILD)/reports_hs
	XTALK_DB=$(HS_TOP)/6_groute.odb XTALK_REPORT=$(BUILD)/reports_hs/xtalk_classes.txt \
	TOP_COLUMN_LIB_SLOW=$(HS_TOP_COLUMN_VIEWS)/sic_column_slow.lib TOP_COLUMN_LIB_FAST=$(HS_TOP_COLUMN_VIEWS)/sic_column_fast.lib \
	$(call place_and_route,scripts/xtalk_classes.tcl,$(BUILD)/reports_hs/xtalk_classes.log)
	@cat $(BUILD)/reports_hs/xtalk_classes.txt

# Pictures of the grade's routed levels
hs-column-picture: hs-column-route
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(HS_COLUMN)/8_route.def PICTURE_PNG=doc/images/sic_column_hs_routed.png \
	  PICTURE_WIRES=1 PICTURE_RESOLUTION=0.6 \
	  openroad -no_splash -exit -threads $(TOOL_THREADS) flow/sic_column/picture.tcl > $(HS_COLUMN)/logs/picture_routed.log 2>&1

hs-top-picture: hs-top-route
	QT_QPA_PLATFORM=offscreen FLOW_KIT=flow/lib/asap7.tcl PICTURE_DEF=$(HS_TOP_FINAL).def PICTURE_WIRES=1 \
	TOP_COLUMN_LEF=$(HS_TOP)/views/sic_column.lef PICTURE_PNG=doc/images/sic_top_hs_routed.png \
	openroad -no_splash -exit -threads $(TOOL_THREADS) flow/sic_top/picture.tcl > $(HS_TOP)/logs/picture_routed.log 2>&1

# CI: the grade's partition through placement, equivalence, floorplan
# check and early sign-off at the grade's clock
hs-column-ci:
	$(HS_COLUMN_MAKE) column-placed column-equiv
	python3 scripts/check_floorplan.py --def $(HS_COLUMN)/5_placed.def --chains $(HS_COLUMN)/scan_chains_placed.txt \
	  --flow flow/sic_column --lef $(FLOW_HOME)/platforms/asap7/lef
	signoff run signoff/sic_column_hs.toml --early $(HS_COLUMN)/5_placed.def

# CI: the grade's top synthesized on the views of the partition that
# hs-column-ci placed, and early sign-off on that netlist at the grade's clock
hs-top-ci: HS_TOP_COLUMN_VIEWS = $(HS_COLUMN)/views_placed
hs-top-ci:
	$(HS_COLUMN_MAKE) column-views-placed
	$(HS_TOP_MAKE) top-synth
	signoff run signoff/sic_top_hs.toml --early $(HS_TOP)/synth/sic_top.v \
	  -D views=$(HS_TOP_COLUMN_VIEWS) -D abstract=$(HS_TOP_COLUMN_VIEWS)/sic_column.lef

# Release bars on the grade's two levels, after make signoff
release-hs:
	@status=0; for config in sic_column_hs sic_top_hs; do \
	  signoff run signoff/$$config.toml --release || status=1; \
	done; exit $$status

# Hand-off views of the grade: $(BUILD)/handoff/hs/LEVEL, made by the
# hand-off rules from the grade's databases and constraints. The top's
# timing views take the grade's partition views as their macros.
HANDOFF_TITLE_hs := speed grade at 1,105.92 MHz
handoff: handoff-hs
handoff-hs: hs-column-gds hs-top-gds
	$(MAKE) --no-print-directory $(HANDOFF)/hs/sic_column/MANIFEST.txt $(HANDOFF)/hs/sic_top/MANIFEST.txt

$(eval $(call handoff_level,hs,sic_column,$(HS_COLUMN)/8_route.odb,$(HS_COLUMN)/sic_column.gds,constraints/sic_column_hs.sdc,func shift,$(HANDOFF_SRAM_LIB),$(HANDOFF_SRAM_LIB)))

$(HANDOFF)/hs/sic_column/sic_column_%.lib: $(HS_TOP_COLUMN_VIEWS)/sic_column_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/hs/sic_column/sic_column.lef: $(HS_TOP_COLUMN_VIEWS)/sic_column_slow.lib
	@mkdir -p $(@D)
	cp $(HS_TOP_COLUMN_VIEWS)/sic_column.lef $@

$(eval $(call handoff_level,hs,sic_top,$(HS_TOP_FINAL).odb,$(HS_TOP)/sic_top.gds,constraints/sic_top_hs.sdc,func shift,$(HS_TOP_COLUMN_VIEWS)/sic_column_slow.lib,$(HS_TOP_COLUMN_VIEWS)/sic_column_fast.lib))

# handoff_top reads the partition views from COLUMN_VIEWS when it is called.
HS_STANDARD_COLUMN_VIEWS := $(COLUMN_VIEWS)
COLUMN_VIEWS := $(HS_TOP_COLUMN_VIEWS)
$(eval $(call handoff_top,hs,$(HS_TOP_FINAL).odb,sic_top_hs,func))
COLUMN_VIEWS := $(HS_STANDARD_COLUMN_VIEWS)
