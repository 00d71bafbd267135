# sic_top second ECO revision: ERROR_MASK on the first ECO revision's spares,
# metal only
#
# make eco2-route      the change on the spares, routed; final database, DEF,
#                      netlist and SPEF (10_eco2), timing in both modes and of
#                      the change's paths
# make eco2-gds        build/sic_top_eco2/sic_top_eco2.gds
# make eco2-picture    doc/images/sic_top_eco2_routed.png
#
# Each stage starts from the one before and reruns when the content of its
# inputs changes (content stamps under build/sic_top_eco2/stamps).

ECO2_REPORTS := $(ECO2_BUILD)/reports
ECO2_CHANGE ?= flow/sic_top_eco2/error_mask.tcl
ECO2_MODES := func_eco shift_eco

.PHONY: eco2-route eco2-gds eco2-picture

ECO2_STAGE_ENV = FLOW_KIT=flow/lib/asap7.tcl TOOL_THREADS=$(TOOL_THREADS) TOP_SDC=$(ECO_SDC) \
	TOP_REPORTS=$(ECO2_REPORTS) TOP_COLUMN_LEF=$(TOP_ABSTRACT) STAGE_CLOCK_TREE=1
ECO2_COMMON := $(ECO_COMMON) flow/sic_top_eco2/spares.tcl

# $(call eco2_stage,NAME,SCRIPT,INPUT DATABASE,MORE INPUTS,MORE SETTINGS)
define eco2_stage
$(eval $(call eco2_stamp,$(1),$(ECO2_COMMON) $(2) $(3) $(4) $(TOP_COLUMN_FILES),$(5)))
$(ECO2_BUILD)/$(1).odb: $(ECO2_STAMPS)/$(1).md5 $(3)
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_REPORTS)
	$(ECO2_STAGE_ENV) STAGE_INPUT_DB=$(3) $(5) \
	STAGE_OUTPUT_DB=$(ECO2_BUILD)/$(1).odb STAGE_OUTPUT_DEF=$(ECO2_BUILD)/$(1).def \
	$$(call place_and_route,$(2),$(ECO2_BUILD)/logs/$(1).log)
endef

# The change, its nets routed globally, then in detail, and the final checks
$(eval $(call eco2_stage,10_1_patch,flow/sic_top_eco2/patch.tcl,$(ECO_BUILD)/9_eco.odb,$(ECO2_CHANGE),ECO_CHANGE=$(ECO2_CHANGE)))
$(eval $(call eco2_stage,10_2_route,flow/sic_top_eco/route.tcl,$(ECO2_BUILD)/10_1_patch.odb))
$(eval $(call eco2_stage,10_eco2,flow/sic_top_eco/final.tcl,$(ECO2_BUILD)/10_2_route.odb,flow/sic_top/clock_report.tcl))
$(ECO2_BUILD)/10_2_route.spef: $(ECO2_BUILD)/10_2_route.odb ;
$(addprefix $(ECO2_BUILD)/10_eco2.,def v spef): $(ECO2_BUILD)/10_eco2.odb ;

# Timing in both modes, and of the change's own paths
# $(call eco2_timing,NAME,SCRIPT,MODE) makes $(ECO2_REPORTS)/NAME.txt
define eco2_timing
$(eval $(call eco2_stamp,$(1),$(2) $(ECO_COMMON) $(ECO2_BUILD)/10_eco2.odb $(ECO2_BUILD)/10_eco2.spef $(TOP_COLUMN_FILES),$(3)))
$(ECO2_REPORTS)/$(1).txt: $(ECO2_STAMPS)/$(1).md5 $(ECO2_BUILD)/10_eco2.odb
	@mkdir -p $(ECO2_BUILD)/logs $(ECO2_REPORTS)
	FLOW_KIT=flow/lib/asap7.tcl TOOL_THREADS=$(TOOL_THREADS) TOP_SDC=$(ECO_SDC) TIMING_MODE=$(3) \
	TIMING_DB=$(ECO2_BUILD)/10_eco2.odb TIMING_SPEF=$(ECO2_BUILD)/10_eco2.spef TIMING_REPORT=$(ECO2_REPORTS)/$(1) \
	$$(call place_and_route,$(2),$(ECO2_BUILD)/logs/$(1).log)
	@sed -n '3,8p' $$@
endef
$(foreach mode,$(ECO2_MODES),$(eval $(call eco2_timing,after_$(mode),flow/sic_top_eco/timing.tcl,$(mode))))
$(eval $(call eco2_timing,change_func_eco,flow/sic_top_eco2/paths.tcl,func_eco))
eco2-route: $(foreach mode,$(ECO2_MODES),$(ECO2_REPORTS)/after_$(mode).txt) $(ECO2_REPORTS)/change_func_eco.txt
	@cat $(ECO2_REPORTS)/10_1_patch.txt | head -3

# GDS, by the base's merge script
ECO2_GDS := $(ECO2_BUILD)/sic_top_eco2.gds
eco2-gds: $(ECO2_GDS)

$(eval $(call eco2_stamp,gds,flow/sic_top/gds.py $(ECO2_BUILD)/10_eco2.odb $(ECO2_BUILD)/10_eco2.def $(TOP_ABSTRACT) $(TOP_COLUMN_GDS)))
$(ECO2_GDS): $(ECO2_STAMPS)/gds.md5 $(ECO2_BUILD)/10_eco2.odb
	$(or $(PYTHON_EXE),python3) flow/sic_top/gds.py --def $(ECO2_BUILD)/10_eco2.def --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) --cell-gds $(TOP_CELL_GDS) --block sic_column $(TOP_COLUMN_GDS) -o $@ \
	  > $(ECO2_BUILD)/logs/gds.log 2>&1 || { tail -3 $(ECO2_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(ECO2_BUILD)/logs/gds.log

# Picture of the routed revision
eco2-picture: $(ECO2_BUILD)/10_eco2.odb
	QT_QPA_PLATFORM=offscreen FLOW_KIT=flow/lib/asap7.tcl PICTURE_DEF=$(ECO2_BUILD)/10_eco2.def PICTURE_WIRES=1 \
	TOP_COLUMN_LEF=$(TOP_ABSTRACT) PICTURE_PNG=doc/images/sic_top_eco2_routed.png \
	openroad -no_splash -exit -threads $(TOOL_THREADS) flow/sic_top/picture.tcl > $(ECO2_BUILD)/logs/picture_routed.log 2>&1

# Own checks of the revision
# make eco2-share      no cell added, resized, moved or removed against the
#                      first ECO revision, and its clock tree unchanged
# make eco2-equiv      the ECO netlist against the patched RTL
# make eco2-scan-sim   scan shift through every chain of the ECO netlist
.PHONY: eco2-share eco2-equiv eco2-scan-sim slvt-eco2 eco2-flat-timing
ECO2_CHECKS := $(ECO2_BUILD)/checks
ECO2_NETLIST_FINAL := $(ECO2_BUILD)/10_eco2.v

eco2-share: $(ECO_BUILD)/9_eco.odb $(ECO2_BUILD)/10_eco2.odb
	@mkdir -p $(ECO2_CHECKS)
	python3 scripts/eco_share.py --base $(ECO_BUILD)/9_eco.def --eco $(ECO2_BUILD)/10_eco2.def --max-pct 0 \
	  --report $(ECO2_CHECKS)/eco_share.txt

# The spare flops of the revision's metal change are named.
eco2-equiv: $(ECO2_NETLIST_FINAL) $(ECO2_NETLIST)
	@mkdir -p $(ECO2_CHECKS)
	$(call prove_equal,sic_top,$(ECO2_TOP_RTL),$(ECO2_NETLIST_FINAL),$(ECO2_BUILD)/synth/hints,$(ECO2_CHECKS)/equiv,flow/lib/top_kit.tcl,core_clk hclk,$(ECO2_REPORTS)/10_1_patch_registers.txt) \
	  > $(ECO2_CHECKS)/equiv.log 2>&1 || { tail -3 $(ECO2_CHECKS)/equiv.log; exit 1; }
	@tail -1 $(ECO2_CHECKS)/equiv.log | cut -c1-160

ECO2_SCAN_SIM := $(ECO2_BUILD)/scan_sim
eco2-scan-sim: $(ECO2_SCAN_SIM)/files.f
	$(call simulate_netlist,$<,scan_shift_top,$$(awk '/^chain/ {printf "+chain%s=%s ", $$2, $$5}' $(TOP_BUILD)/scan_chains.txt),$(ECO2_SCAN_SIM)/sim.log)
	@grep "^pass\|^FAIL\|^scan shift" $(ECO2_SCAN_SIM)/sim.log

$(ECO2_SCAN_SIM)/files.f: $(TOP_SCAN_SIM)/files.f $(ECO2_NETLIST_FINAL)
	mkdir -p $(ECO2_SCAN_SIM)
	sed 's|^$(TOP_FINAL).v$$|$(ECO2_NETLIST_FINAL)|' $< > $@
	grep -qx '$(ECO2_NETLIST_FINAL)' $@

slvt-eco2: $(ECO2_BUILD)/10_eco2.odb
	python3 scripts/slvt_share.py $(ECO2_BUILD)/10_eco2.def

ECO2_FLAT := $(ECO2_BUILD)/flat
eco2-flat-timing: $(ECO2_BUILD)/10_eco2.odb
	@mkdir -p $(ECO2_FLAT)
	@for corner in slow fast; do for mode in func_eco shift_eco; do \
	  FLOW_KIT=flow/lib/asap7.tcl TOP_SDC=$(ECO_SDC) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	  FLAT_REPORT=$(ECO2_FLAT)/$${corner}_$$mode.txt TOP_NETLIST=$(ECO2_NETLIST_FINAL) TOP_SPEF=$(ECO2_BUILD)/10_eco2.spef \
	  COLUMN_NETLIST=$(TOP_FLAT_COLUMN_NETLIST) COLUMN_SPEF=$(TOP_FLAT_COLUMN_SPEF) \
	  $(PNR) $(PNR_FLAGS) -log $(ECO2_FLAT)/$${corner}_$$mode.log scripts/flat_timing.tcl > /dev/null 2>&1; \
	  grep -h "^FLAT TIMING" $(ECO2_FLAT)/$${corner}_$$mode.log || echo "FLAT TIMING FAIL: $$corner $$mode ended without a verdict"; \
	done; done | tee $(ECO2_FLAT)/verdicts.txt
	@! grep -q FAIL $(ECO2_FLAT)/verdicts.txt
