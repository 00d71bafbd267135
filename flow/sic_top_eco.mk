# sic_top ECO revision: the base revision's routed top with the revision's
# port budgets and dl_out pins
#
# make eco-before      the base routed top timed in modes func_eco and shift_eco
# make eco-route       dl_out pins moved, routes mended, repair where timing
#                      fails; the final database, DEF, netlist and SPEF (9_eco)
#                      and their timing in both modes
# make eco-gds         build/sic_top_eco/sic_top_eco.gds, merged with the
#                      partition's GDS
# make eco-picture     doc/images/sic_top_eco_routed.png
# make eco-pin-order   eco/dl_out_pins.csv again from the base's final DEF
#
# Each stage starts from the one before and reruns when the content of its
# inputs changes (content stamps under build/sic_top_eco/stamps).

ECO_BUILD ?= $(BUILD)/sic_top_eco
ECO_SDC ?= constraints/sic_top_eco.sdc
ECO_PIN_FILE ?= eco/dl_out_pins.csv
ECO_MODES := func_eco shift_eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_REPORTS := $(ECO_BUILD)/reports

.PHONY: eco-before eco-route eco-gds eco-picture eco-pin-order eco-clean eco-stamps-force

eco-clean:
	rm -rf $(ECO_STAMPS) $(ECO_BUILD)/logs $(ECO_REPORTS) $(ECO_BUILD)/9_*

# Content stamps, as for the base stages
define eco_stamp
$(ECO_STAMPS)/$(1).md5: $(filter-out $(TOP_COLUMN_FILES),$(2)) eco-stamps-force
	@mkdir -p $$(@D)
	@{ md5sum $(2) && echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
eco-stamps-force:


ECO_STAGE_ENV = FLOW_KIT=flow/lib/asap7.tcl TOOL_THREADS=$(TOOL_THREADS) TOP_SDC=$(ECO_SDC) \
	TOP_REPORTS=$(ECO_REPORTS) TOP_COLUMN_LEF=$(TOP_ABSTRACT) STAGE_CLOCK_TREE=1
ECO_COMMON := flow/sic_top/setup.tcl tools/pnr_hooks.tcl flow/lib/asap7.tcl flow/lib/checks.tcl flow/lib/top_paths.tcl \
	flow/lib/top_regions.tcl flow/sic_top_eco/eco.tcl constraints/sic_top.sdc $(ECO_SDC)

# Timing of a routed top in one mode
# $(call eco_timing,NAME,DATABASE,MODE) makes $(ECO_REPORTS)/NAME.txt
define eco_timing
$(eval $(call eco_stamp,$(1),flow/sic_top_eco/timing.tcl $(ECO_COMMON) $(2) $(basename $(2)).spef $(TOP_COLUMN_FILES),$(3)))
$(ECO_REPORTS)/$(1).txt: $(ECO_STAMPS)/$(1).md5 $(2) $(basename $(2)).spef
	@mkdir -p $(ECO_BUILD)/logs $(ECO_REPORTS)
	FLOW_KIT=flow/lib/asap7.tcl TOOL_THREADS=$(TOOL_THREADS) TOP_SDC=$(ECO_SDC) TIMING_MODE=$(3) \
	TIMING_DB=$(2) TIMING_SPEF=$(basename $(2)).spef TIMING_REPORT=$(ECO_REPORTS)/$(1) \
	$$(call place_and_route,flow/sic_top_eco/timing.tcl,$(ECO_BUILD)/logs/$(1).log)
	@sed -n '3,8p' $$@
endef

# Before: the base routed top under the revision's constraints
$(foreach mode,$(ECO_MODES),$(eval $(call eco_timing,before_$(mode),$(TOP_FINAL).odb,$(mode))))
eco-before: $(foreach mode,$(ECO_MODES),$(ECO_REPORTS)/before_$(mode).txt)

# Layout stages
# $(call eco_stage,NAME,SCRIPT,INPUT DATABASE,MORE INPUTS,MORE SETTINGS)
define eco_stage
$(eval $(call eco_stamp,$(1),$(ECO_COMMON) $(2) $(3) $(4) $(TOP_COLUMN_FILES),$(5)))
$(ECO_BUILD)/$(1).odb: $(ECO_STAMPS)/$(1).md5 $(3)
	@mkdir -p $(ECO_BUILD)/logs $(ECO_REPORTS)
	$(ECO_STAGE_ENV) STAGE_INPUT_DB=$(3) $(5) \
	STAGE_OUTPUT_DB=$(ECO_BUILD)/$(1).odb STAGE_OUTPUT_DEF=$(ECO_BUILD)/$(1).def \
	$$(call place_and_route,$(2),$(ECO_BUILD)/logs/$(1).log)
endef

# Pins moved and their nets routed globally, the open nets routed in
# detail and extracted, repair of whatever then fails, and the final checks
# and extraction
$(eval $(call eco_stage,9_1_pins,flow/sic_top_eco/pins.tcl,$(TOP_FINAL).odb,$(ECO_PIN_FILE),ECO_PIN_FILE=$(ECO_PIN_FILE)))
$(eval $(call eco_stage,9_2_route,flow/sic_top_eco/route.tcl,$(ECO_BUILD)/9_1_pins.odb))
# Repair keeps 20 ps of setup and 5 ps of hold, and takes out hold padding
# that setup cannot carry first: on the layout of the mended RTL the flat
# timing read the rx_data paths behind hold cells up to 14 ps worse in
# func_eco than the stages (ECO revision -5.4 against +2.4 ps before any
# repair; with 10 ps kept, +2.9 against +10.7, and the second revision
# -1.0 against +13.1).
ECO_REPAIR_SETTINGS := ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=5 ECO_TRIM_HOLD=1
$(eval $(call eco_stage,9_3_repair,flow/sic_top_eco/repair.tcl,$(ECO_BUILD)/9_2_route.odb,$(ECO_BUILD)/9_2_route.spef,$(ECO_REPAIR_SETTINGS)))
$(eval $(call eco_stage,9_eco,flow/sic_top_eco/final.tcl,$(ECO_BUILD)/9_3_repair.odb,flow/sic_top/clock_report.tcl))
$(ECO_BUILD)/9_2_route.spef: $(ECO_BUILD)/9_2_route.odb ;
$(addprefix $(ECO_BUILD)/9_eco.,def v spef): $(ECO_BUILD)/9_eco.odb ;

# After: the ECO layout in both modes
$(foreach mode,$(ECO_MODES),$(eval $(call eco_timing,after_$(mode),$(ECO_BUILD)/9_eco.odb,$(mode))))
eco-route: $(foreach mode,$(ECO_MODES),$(ECO_REPORTS)/after_$(mode).txt)

# Pin order of the revision, written from the base's final DEF
eco-pin-order: $(TOP_FINAL).odb
	python3 eco/dl_out_pins.py --def $(TOP_FINAL).def -o $(ECO_PIN_FILE)

# GDS, by the base's merge script
ECO_GDS := $(ECO_BUILD)/sic_top_eco.gds
eco-gds: $(ECO_GDS)

$(eval $(call eco_stamp,gds,flow/sic_top/gds.py $(ECO_BUILD)/9_eco.odb $(ECO_BUILD)/9_eco.def $(TOP_ABSTRACT) $(TOP_COLUMN_GDS)))
$(ECO_GDS): $(ECO_STAMPS)/gds.md5 $(ECO_BUILD)/9_eco.odb
	$(or $(PYTHON_EXE),python3) flow/sic_top/gds.py --def $(ECO_BUILD)/9_eco.def --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) --cell-gds $(TOP_CELL_GDS) --block sic_column $(TOP_COLUMN_GDS) -o $@ \
	  > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -3 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/gds.log

# Picture of the routed revision, signal wires shown, supply mesh left out
eco-picture: $(ECO_BUILD)/9_eco.odb
	QT_QPA_PLATFORM=offscreen FLOW_KIT=flow/lib/asap7.tcl PICTURE_DEF=$(ECO_BUILD)/9_eco.def PICTURE_WIRES=1 \
	TOP_COLUMN_LEF=$(TOP_ABSTRACT) PICTURE_PNG=doc/images/sic_top_eco_routed.png \
	openroad -no_splash -exit -threads $(TOOL_THREADS) flow/sic_top/picture.tcl > $(ECO_BUILD)/logs/picture_routed.log 2>&1
