# Four-tap derivative: sic_column_t4 and sic_top_t4 (T = 4, 16 SRAMs a partition)
#
# make t4-src              copies of rtl/ and tb/ under build/t4/src with the
#                          derivative's patches from derivative/t4 applied
# make t4-column-route     the derivative's partition to its routed database and views
# make t4-top-route        the derivative's top to its final database
# make signoff-t4          sign-off of both levels and the own checks
# make t4-column-ci        CI: the partition through placement, equivalence,
#                          floorplan check and early sign-off
# make release-t4          the release bars on both levels
#
# The derivative is built by the standard rules and stage scripts, run by
# make again with its own folders, its patched RTL and a session script
# that gives the stage scripts its settings. Its builds live in
# build/t4, build/sic_column_t4 and build/sic_top_t4.

T4 := $(BUILD)/t4
T4_SOURCE := $(T4)/src
T4_PATCHES := derivative/t4/rtl.patch derivative/t4/tb.patch
T4_COLUMN := $(BUILD)/sic_column_t4
T4_TOP := $(BUILD)/sic_top_t4

.PHONY: own-checks-column-t4 t4-column-picture t4-src t4-column-synth t4-column-placed t4-column-route t4-column-views t4-column-gds t4-column-ci \
	t4-top-synth t4-top-place t4-top-cts t4-top-route t4-top-gds \
	signoff-t4 signoff-column-t4 signoff-top-t4 own-checks-t4 release-t4

# Patched sources
# A patch that does not apply exactly (no fuzz) stops the build.
T4_ORIGINALS := $(sort $(wildcard rtl/*.v) $(shell find tb -type f))
t4-src: $(T4_SOURCE)/applied.txt

$(T4)/stamps/src.sha: FORCE
	$(call content_stamp,$(T4_ORIGINALS) $(T4_PATCHES))

$(T4_SOURCE)/applied.txt: $(T4)/stamps/src.sha
	rm -rf $(T4_SOURCE)
	mkdir -p $(T4_SOURCE)/rtl
	cp rtl/*.v $(T4_SOURCE)/rtl/
	cp -r tb $(T4_SOURCE)/tb
	for patch in $(T4_PATCHES); do \
	  patch -p1 -F 0 -s --no-backup-if-mismatch -d $(T4_SOURCE) -i $(CURDIR)/$$patch || exit 1; \
	  echo $$patch >> $@.new; \
	done
	mv $@.new $@

# Partition
T4_COLUMN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sic_column_t4.json"))["files"]))')
T4_COLUMN_FILES := flow/lib/grade.tcl $(wildcard flow/sic_column_t4/*.tcl)
T4_COLUMN_MAKE = $(MAKE) --no-print-directory COLUMN=$(T4_COLUMN) COLUMN_RTL="$(T4_COLUMN_RTL)" \
	COLUMN_SESSION="$(COLUMN_SESSION) $(T4_COLUMN_FILES)" GRADE_SESSION=flow/sic_column_t4/session.tcl COLUMN_PAD_DRIVE_SPAN=0

t4-column-synth: t4-src
	$(T4_COLUMN_MAKE) column-synth

t4-column-placed: t4-src
	$(T4_COLUMN_MAKE) column-placed

t4-column-route: t4-src
	$(T4_COLUMN_MAKE) column-route column-views

t4-column-views: t4-column-route

t4-column-gds: t4-src
	$(T4_COLUMN_MAKE) column-gds

# Any other rule of the partition on the derivative's folder, such as
# make t4-column-make-column-views-placed
t4-column-make-%: t4-src
	$(T4_COLUMN_MAKE) $*

# Own checks of the partition on its routed database, taken as built (make
# -o), so that a check never starts a stage
own-checks-column-t4: t4-column-route
	$(T4_COLUMN_MAKE) SRAM_CLOCK_COUNT=16 -o $(T4_COLUMN)/8_route.odb column-scan-sim column-sram-clock column-equiv-routed slvt-column
	python3 scripts/check_floorplan.py --def $(T4_COLUMN)/8_route.def --chains $(T4_COLUMN)/scan_chains.txt \
	  --flow flow/sic_column --lef $(FLOW_HOME)/platforms/asap7/lef --srams 16 --row 12

# Picture of the routed partition
t4-column-picture: t4-column-route
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(T4_COLUMN)/8_route.def PICTURE_PNG=doc/images/sic_column_t4_routed.png \
	  PICTURE_WIRES=1 PICTURE_RESOLUTION=0.6 \
	  openroad -no_splash -exit -threads $(TOOL_THREADS) flow/sic_column/picture.tcl > $(T4_COLUMN)/logs/picture_routed.log 2>&1

signoff-column-t4: t4-column-gds t4-column-views
	signoff run signoff/sic_column_t4.toml $(SIGNOFF_FLAGS)

# CI: the partition through placement, equivalence, floorplan check and
# early sign-off
t4-column-ci: t4-src
	$(T4_COLUMN_MAKE) column-placed column-equiv
	python3 scripts/check_floorplan.py --def $(T4_COLUMN)/5_placed.def --chains $(T4_COLUMN)/scan_chains_placed.txt \
	  --flow flow/sic_column --lef $(FLOW_HOME)/platforms/asap7/lef --srams 16 --row 12
	signoff run signoff/sic_column_t4.toml --early $(T4_COLUMN)/5_placed.def

# Sign-off of both levels, the partition first since the top reads its run,
# then the own checks: both levels' layouts, the testbench and the
# derivative's own bench at T = 4, and the blend ring against the indexed
# store
.PHONY: signoff-t4 own-checks-t4
signoff-t4: signoff-column-t4 signoff-top-t4 own-checks-t4

own-checks-t4: own-checks-column-t4 own-checks-top-t4 t4-cases-check t4-bench unit-t4-ring

# Worst setup path by unit of the derivative's routed partition
t4-unit-paths: t4-column-route
	$(T4_COLUMN_MAKE) UNIT_SRAMS=16 REPORTS=$(BUILD)/reports_t4 -o $(T4_COLUMN)/8_route.odb unit-paths-column

# Release bars on both levels, after make signoff
release-t4:
	@status=0; for config in sic_column_t4 sic_top_t4; do \
	  signoff run signoff/$$config.toml --release || status=1; \
	done; exit $$status
