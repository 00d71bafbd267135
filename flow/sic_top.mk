# sic_top: synthesis to GDS, and the top's own checks
#
# make top-place           every stage up to a placed top, each saved as .odb and .def
# make top-cts             clock trees, setup and hold repair
# make top-route           global and detailed route, fill, repair on the extracted
#                          routes; the routed database, DEF, netlist and SPEF (8_final)
# make top-repair          repair on sign-off's extraction after the final stage
#                          (9_repair), for a top whose TOP_FINAL names it
# make top-final           the final database (TOP_FINAL)
# make top-equiv-routed    the final netlist proved equal to the sources' synthesis
# make top-gds             build/sic_top/sic_top.gds, merged with the partition's GDS
# make check-channels      channels between the partitions, from the final DEF
# make slvt-top            SLVT share of the top's cells
# make top-scan-sim        scan shift through chains 16 and 17 of the final netlist
# make top-flat-timing     both levels flat, slow and fast corners, func and shift
# make top-coupled-timing  flat timing of func with a bound on crosstalk (not an own check)
# make top-ir              own drop estimate and the bump map as power sources
# make top-picture, top-picture-routed, top-early
#
# A stage reruns when the content of its inputs changes (content stamps
# under build/sic_top/stamps), not their dates.

TOP_BUILD ?= $(BUILD)/sic_top
TOP_SDC ?= constraints/sic_top.sdc

# Final database of the top, without extension: the final stage's, or the
# repair's on sign-off's extraction where a configuration sets it so. The
# GDS, the own checks, the ECO revisions and the pictures read it.
# TOP_FINAL_SPEF is the extraction that the flat timing reads: the stage's
# own, or, where a top is repaired on sign-off's extraction, its final
# database extracted that way.
TOP_FINAL ?= $(TOP_BUILD)/8_final
TOP_FINAL_SPEF ?= $(TOP_FINAL).spef

# Partition views, written by the partition's flow: its abstract (LEF) and
# its timing views, each corner's written in a session of its own
TOP_COLUMN_VIEWS ?= $(BUILD)/sic_column/views
TOP_COLUMN_LEF ?= $(TOP_COLUMN_VIEWS)/sic_column.lef
TOP_COLUMN_LIB_SLOW ?= $(TOP_COLUMN_VIEWS)/sic_column_slow.lib
TOP_COLUMN_LIB_FAST ?= $(TOP_COLUMN_VIEWS)/sic_column_fast.lib
export TOP_COLUMN_LEF TOP_COLUMN_LIB_SLOW TOP_COLUMN_LIB_FAST
TOP_COLUMN_FILES = $(TOP_COLUMN_LEF) $(TOP_COLUMN_LIB_SLOW) $(TOP_COLUMN_LIB_FAST) $(TOP_COLUMN_GDS)

TOP_RTL ?= $(addprefix rtl/,sic_top.v sic_seq.v sic_bcast.v sic_merge.v sic_mon.v sic_regs.v sic_regs_core.v \
	sic_dlpipe.v sic_rstgen.v sic_sync.v) $(wildcard rtl/sic_cdc_*.v)
TOP_NETLIST ?= $(TOP_BUILD)/synth/sic_top.v
TOP_STAMPS := $(TOP_BUILD)/stamps

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-final top-repair top-equiv-routed top-gds top-picture top-picture-routed top-early top-clean \
	top-stamps-force

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-cts: $(TOP_BUILD)/5_cts.odb
top-route: $(TOP_BUILD)/8_final.odb
top-final: $(TOP_FINAL).odb

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/stamps $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/[0-9]_*

# Content stamps
# $(call top_stamp,NAME,FILES,SETTINGS) makes $(TOP_STAMPS)/NAME.md5, rewritten
# only when the files' content or the settings change. The partition's files are hashed but never
# made from here, so that a top build does not start the partition's flow
# while it is being rebuilt; a missing one stops the stamp.
define top_stamp
$(TOP_STAMPS)/$(1).md5: $(filter-out $(TOP_COLUMN_FILES),$(2)) top-stamps-force
	@mkdir -p $$(@D)
	@{ md5sum $(2) && echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
top-stamps-force:

TOP_ABSTRACT := $(TOP_BUILD)/views/sic_column.lef
TOP_STAGE_ENV = FLOW_KIT=flow/lib/asap7.tcl TOOL_THREADS=$(TOOL_THREADS) TOP_SDC=$(TOP_SDC) \
	TOP_NETLIST=$(TOP_NETLIST) TOP_REPORTS=$(TOP_BUILD)/reports TOP_CHAINS=$(TOP_BUILD)/scan_chains.txt \
	TOP_COLUMN_LEF=$(TOP_ABSTRACT)

# Partition abstract for the layout
# The partition's abstract blocks every layer a little beyond its outline,
# over the tracks that reach its pins; the layout reads a copy clipped to
# the outline.
$(eval $(call top_stamp,abstract,flow/sic_top/abstract.py $(TOP_COLUMN_LEF)))
$(TOP_ABSTRACT): $(TOP_STAMPS)/abstract.md5
	@mkdir -p $(@D)
	python3 flow/sic_top/abstract.py $(TOP_COLUMN_LEF) --macro sic_column -o $@

# Synthesis
# Register enables of 16 bits and more become clock gates, as in the partition.
TOP_CLOCK_GATE := ICGx2_ASAP7_75t_L 16
TOP_SYNTH_INPUTS = $(TOP_SDC) $(SYNTH_SCRIPT) flow/lib/asap7.tcl flow/lib/top_kit.tcl $(TOP_COLUMN_LIB_SLOW) $(TOP_COLUMN_LEF)
$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SYNTH_INPUTS),$(TOP_CLOCK_GATE)))
$(TOP_NETLIST): export SYNTH_CLOCK_GATE = $(TOP_CLOCK_GATE)
$(TOP_NETLIST): $(TOP_STAMPS)/synth.md5
	$(call synthesize,sic_top,$(TOP_RTL),$(TOP_SDC),$(dir $@),flow/lib/top_kit.tcl)

# Layout stages
# $(call top_stage,NAME,SCRIPT,INPUT DATABASE OR EMPTY,MORE INPUTS,MORE SETTINGS)
define top_stage
$(eval $(call top_stamp,$(1),flow/sic_top/setup.tcl tools/pnr_hooks.tcl flow/lib/asap7.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/top_paths.tcl flow/lib/top_regions.tcl $(2) $(3) $(4) $(TOP_SDC) $(TOP_COLUMN_FILES),$(5)))
$(TOP_BUILD)/$(1).odb: $(TOP_STAMPS)/$(1).md5 $(3)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_STAGE_ENV) $(if $(3),STAGE_INPUT_DB=$(3)) $(5) \
	STAGE_OUTPUT_DB=$(TOP_BUILD)/$(1).odb STAGE_OUTPUT_DEF=$(TOP_BUILD)/$(1).def \
	$$(call place_and_route,$(2),$(TOP_BUILD)/logs/$(1).log)
endef

$(eval $(call top_stage,2_floorplan,flow/sic_top/floorplan.tcl,,$(TOP_NETLIST) $(TOP_ABSTRACT)))
$(eval $(call top_stage,3_pdn,flow/sic_top/pdn.tcl,$(TOP_BUILD)/2_floorplan.odb))
$(eval $(call top_stage,4_place,flow/sic_top/place.tcl,$(TOP_BUILD)/3_pdn.odb,flow/lib/spares.tcl))
# Setup repair after the tree keeps TOP_TREE_SETUP_MARGIN ps in hand where
# it is set (20 by default, or the grade session's). On the layout of the
# mended RTL the standard top placed 34,124 of its own cells against its
# goal of 34,000, 11,358 of them setup repair buffers at +42.8 ps; 5 ps, as
# the derivative keeps, serves it.
TOP_TREE_SETUP_MARGIN ?= 5
$(eval $(call top_stage,5_cts,flow/sic_top/cts.tcl,$(TOP_BUILD)/4_place.odb,flow/sic_top/clock_report.tcl,\
	$(if $(TOP_TREE_SETUP_MARGIN),TREE_SETUP_MARGIN=$(TOP_TREE_SETUP_MARGIN))))
$(eval $(call top_stage,6_groute,flow/sic_top/groute.tcl,$(TOP_BUILD)/5_cts.odb,flow/sic_top/clock_report.tcl,STAGE_CLOCK_TREE=1))
$(eval $(call top_stage,7_route,flow/sic_top/route.tcl,$(TOP_BUILD)/6_groute.odb,,STAGE_CLOCK_TREE=1))
$(eval $(call top_stage,8_final,flow/sic_top/final.tcl,$(TOP_BUILD)/7_route.odb,flow/sic_top/clock_report.tcl,STAGE_CLOCK_TREE=1))
$(addprefix $(TOP_BUILD)/8_final.,def v spef): $(TOP_BUILD)/8_final.odb ;

# Repair on sign-off's extraction
# The final database is extracted again from its DEF by OpenROAD with the
# platform's via resistances, as sign-off extracts it (flow/sic_top/
# extract_rc.tcl), and repair then times it on that extraction and mends
# what fails by an ECO on the routed database: only the failing paths'
# cells are sized or added, and only their nets routed again. The repaired
# database is extracted once more the same way and timed in modes func and
# shift (reports/9_repair_rc_MODE.txt); a slew or capacitance over its
# limit there stops make. Hold is repaired to 5 ps, since the final stage
# can leave hold paths within a picosecond of failing on this extraction.
TOP_REPAIR_SETUP_MARGIN ?= 10
TOP_REPAIR_HOLD_MARGIN ?= 5
# A grade may have repair first take out hold padding that setup cannot
# carry (trim_hold_cells in flow/sic_top_eco/eco.tcl).
TOP_REPAIR_TRIM_HOLD ?= 0
define extract_rc
@mkdir -p $(TOP_BUILD)/logs
FLOW_KIT=flow/lib/asap7.tcl TOOL_THREADS=$(TOOL_THREADS) TOP_COLUMN_LEF=$(TOP_ABSTRACT) EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
  openroad -no_splash -exit -threads $(TOOL_THREADS) flow/sic_top/extract_rc.tcl > $(3) 2>&1 \
  && grep -q "^extract: wrote" $(3) || { tail -5 $(3); exit 1; }
endef
$(eval $(call top_stamp,8_final_rc,flow/sic_top/extract_rc.tcl flow/lib/asap7.tcl $(TOP_BUILD)/8_final.def $(TOP_ABSTRACT)))
$(TOP_BUILD)/8_final_rc.spef: $(TOP_STAMPS)/8_final_rc.md5 $(TOP_BUILD)/8_final.odb
	$(call extract_rc,$(TOP_BUILD)/8_final.def,$@,$(TOP_BUILD)/logs/8_final_rc.log)

TOP_REPAIR_SETTINGS = ECO_INPUT_SPEF=$(TOP_BUILD)/8_final_rc.spef ECO_SETUP_MARGIN=$(TOP_REPAIR_SETUP_MARGIN) \
	ECO_HOLD_MARGIN=$(TOP_REPAIR_HOLD_MARGIN) ECO_TRIM_HOLD=$(TOP_REPAIR_TRIM_HOLD) STAGE_CLOCK_TREE=1
$(eval $(call top_stamp,9_repair,flow/sic_top/setup.tcl tools/pnr_hooks.tcl flow/lib/asap7.tcl flow/lib/checks.tcl \
	flow/lib/scan.tcl flow/lib/top_paths.tcl flow/lib/top_regions.tcl flow/sic_top_eco/repair.tcl flow/sic_top_eco/eco.tcl \
	$(TOP_BUILD)/8_final.odb $(TOP_BUILD)/8_final_rc.spef $(TOP_SDC) $(TOP_COLUMN_FILES),$(TOP_REPAIR_SETTINGS)))
$(TOP_BUILD)/9_repair.odb: $(TOP_STAMPS)/9_repair.md5 $(TOP_BUILD)/8_final.odb $(TOP_BUILD)/8_final_rc.spef
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_STAGE_ENV) STAGE_INPUT_DB=$(TOP_BUILD)/8_final.odb $(TOP_REPAIR_SETTINGS) \
	STAGE_OUTPUT_DB=$@ STAGE_OUTPUT_DEF=$(TOP_BUILD)/9_repair.def \
	$(call place_and_route,flow/sic_top_eco/repair.tcl,$(TOP_BUILD)/logs/9_repair.log)
$(addprefix $(TOP_BUILD)/9_repair.,def v spef): $(TOP_BUILD)/9_repair.odb ;

$(eval $(call top_stamp,9_repair_rc,flow/sic_top/extract_rc.tcl flow/lib/asap7.tcl $(TOP_BUILD)/9_repair.def $(TOP_ABSTRACT)))
$(TOP_BUILD)/9_repair_rc.spef: $(TOP_STAMPS)/9_repair_rc.md5 $(TOP_BUILD)/9_repair.odb
	$(call extract_rc,$(TOP_BUILD)/9_repair.def,$@,$(TOP_BUILD)/logs/9_repair_rc.log)

TOP_REPAIR_REPORTS = $(foreach mode,func shift,$(TOP_BUILD)/reports/9_repair_rc_$(mode).txt)
$(TOP_REPAIR_REPORTS): $(TOP_BUILD)/reports/9_repair_rc_%.txt: $(TOP_BUILD)/9_repair_rc.spef flow/sic_top_eco/timing.tcl
	FLOW_KIT=flow/lib/asap7.tcl TOOL_THREADS=$(TOOL_THREADS) TOP_SDC=$(TOP_SDC) TIMING_MODE=$* \
	TIMING_DB=$(TOP_BUILD)/9_repair.odb TIMING_SPEF=$< TIMING_REPORT=$(basename $@) \
	$(call place_and_route,flow/sic_top_eco/timing.tcl,$(TOP_BUILD)/logs/9_repair_rc_$*.log)
	@sed -n '3,8p' $@
	@if grep -q VIOLATED $(basename $@)_electrical.txt; then head -12 $(basename $@)_electrical.txt; \
	  echo "REPAIR FAIL: slew or capacitance over its limit on sign-off's extraction, mode $*"; rm -f $@; exit 1; fi
top-repair: $(TOP_REPAIR_REPORTS)

# The final netlist proved equal to the sources' synthesis
TOP_EQUIV_CHECKS := $(TOP_BUILD)/checks/equiv_routed
top-equiv-routed: $(TOP_FINAL).odb $(TOP_NETLIST)
	@mkdir -p $(TOP_EQUIV_CHECKS)
	$(call prove_equal,sic_top,$(TOP_RTL),$(TOP_FINAL).v,$(TOP_BUILD)/synth/hints,$(TOP_EQUIV_CHECKS),flow/lib/top_kit.tcl,core_clk hclk) \
	  > $(TOP_EQUIV_CHECKS).log 2>&1 || { tail -3 $(TOP_EQUIV_CHECKS).log; exit 1; }
	@tail -1 $(TOP_EQUIV_CHECKS).log | cut -c1-160

# GDS
# The final DEF with the kit's cell layouts and the partition's own GDS,
# merged by KLayout with the platform's layer map; every cell stays an
# instance.
TOP_COLUMN_GDS ?= $(BUILD)/sic_column/sic_column.gds
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(addprefix $(TOP_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) $(TOP_ABSTRACT)
TOP_CELL_GDS = $(addprefix $(TOP_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
	asap7sc7p5t_28_SL_220121a.gds)
TOP_GDS := $(TOP_BUILD)/sic_top.gds
top-gds: $(TOP_GDS)

$(eval $(call top_stamp,gds,flow/sic_top/gds.py $(TOP_FINAL).odb $(TOP_FINAL).def $(TOP_COLUMN_GDS)))
$(TOP_GDS): $(TOP_STAMPS)/gds.md5
	$(or $(PYTHON_EXE),python3) flow/sic_top/gds.py --def $(TOP_FINAL).def --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) --cell-gds $(TOP_CELL_GDS) --block sic_column $(TOP_COLUMN_GDS) -o $@ \
	  > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -3 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/gds.log

# Own checks of the routed top
.PHONY: check-channels slvt-top top-scan-sim top-flat-timing top-coupled-timing top-ir

# Channels between the partitions
check-channels: $(TOP_FINAL).odb
	python3 scripts/check_channels.py --def $(TOP_FINAL).def --lef $(TOP_ABSTRACT)

# SLVT share of the top's own cells
slvt-top: $(TOP_FINAL).odb
	python3 scripts/slvt_share.py $(TOP_FINAL).def

# Scan shift through the top's own chains (16 and 17) of the final netlist
# The kit has cell models for RVT only; run-time copies with the module
# names of the LVT and SLVT cells (without the shared primitives) stand in
# for the other flavours.
TOP_SCAN_SIM := $(TOP_BUILD)/scan_sim
TOP_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
top-scan-sim: $(TOP_SCAN_SIM)/files.f
	$(call simulate_netlist,$<,scan_shift_top,$$(awk '/^chain/ {printf "+chain%s=%s ", $$2, $$5}' $(TOP_BUILD)/scan_chains.txt),$(TOP_SCAN_SIM)/sim.log)
	@grep "^pass\|^FAIL\|^scan shift" $(TOP_SCAN_SIM)/sim.log

$(TOP_SCAN_SIM)/files.f: $(TOP_FINAL).odb scripts/scan_shift_top.sv
	rm -rf $(TOP_SCAN_SIM)
	mkdir -p $(TOP_SCAN_SIM)
	for model in $(TOP_CELL_MODELS); do \
	  cp $$model $(TOP_SCAN_SIM)/; \
	  for flavour in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	      > $(TOP_SCAN_SIM)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	ls $(TOP_SCAN_SIM)/*.v > $@
	echo $(TOP_FINAL).v scripts/scan_shift_top.sv | tr ' ' '\n' >> $@

# Flat timing of the whole hierarchy at the slow and fast corners, modes
# func and shift: the top's final netlist and extraction with the
# partition's, which its own flow writes after routing.
TOP_FLAT_COLUMN_NETLIST ?= $(BUILD)/sic_column/8_route.v
TOP_FLAT_COLUMN_SPEF ?= $(BUILD)/sic_column/8_route.spef
TOP_FLAT := $(TOP_BUILD)/flat
top-flat-timing: $(TOP_FINAL).odb $(TOP_FINAL_SPEF)
	@mkdir -p $(TOP_FLAT)
	@for corner in slow fast; do for mode in func shift; do \
	  FLOW_KIT=flow/lib/asap7.tcl TOP_SDC=$(TOP_SDC) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	  FLAT_REPORT=$(TOP_FLAT)/$${corner}_$$mode.txt TOP_NETLIST=$(TOP_FINAL).v TOP_SPEF=$(TOP_FINAL_SPEF) \
	  COLUMN_NETLIST=$(TOP_FLAT_COLUMN_NETLIST) COLUMN_SPEF=$(TOP_FLAT_COLUMN_SPEF) \
	  $(PNR) $(PNR_FLAGS) -log $(TOP_FLAT)/$${corner}_$$mode.log scripts/flat_timing.tcl > /dev/null 2>&1; \
	  grep -h "^FLAT TIMING" $(TOP_FLAT)/$${corner}_$$mode.log || echo "FLAT TIMING FAIL: $$corner $$mode ended without a verdict"; \
	done; done | tee $(TOP_FLAT)/verdicts.txt
	@! grep -q FAIL $(TOP_FLAT)/verdicts.txt

# Bound on crosstalk: flat timing of func at both corners with the data
# nets' coupling capacitances grounded at 0 for early delays and at 2 for
# late ones, the clock nets' as extracted. It assumes every neighbour
# switches against the net (late) or with it (early) at the same time, so a
# miss here is a path to study, not a failure. Not part of the own checks.
TOP_COUPLED := $(TOP_BUILD)/coupled
top-coupled-timing: $(TOP_FINAL).odb $(TOP_FINAL_SPEF)
	@mkdir -p $(TOP_COUPLED)
	@for factor in 0 2; do \
	  python3 scripts/spef_coupling.py --spef $(TOP_FINAL_SPEF) --def $(TOP_FINAL).def \
	    --factor $$factor --out $(TOP_COUPLED)/top_x$$factor.spef && \
	  python3 scripts/spef_coupling.py --spef $(TOP_FLAT_COLUMN_SPEF) --def $(basename $(TOP_FLAT_COLUMN_SPEF)).def \
	    --factor $$factor --out $(TOP_COUPLED)/column_x$$factor.spef || exit 1; \
	done
	@for corner in slow fast; do \
	  FLOW_KIT=flow/lib/asap7.tcl TOP_SDC=$(TOP_SDC) FLAT_CORNER=$$corner FLAT_MODE=func \
	  FLAT_REPORT=$(TOP_COUPLED)/$$corner.txt TOP_NETLIST=$(TOP_FINAL).v COLUMN_NETLIST=$(TOP_FLAT_COLUMN_NETLIST) \
	  TOP_SPEF=$(TOP_COUPLED)/top_x0.spef COLUMN_SPEF=$(TOP_COUPLED)/column_x0.spef \
	  FLAT_LATE_TOP_SPEF=$(TOP_COUPLED)/top_x2.spef FLAT_LATE_COLUMN_SPEF=$(TOP_COUPLED)/column_x2.spef \
	  FLAT_LABEL="data coupling x0 early and x2 late" \
	  $(PNR) $(PNR_FLAGS) -log $(TOP_COUPLED)/$$corner.log scripts/flat_timing.tcl > /dev/null 2>&1; \
	  grep -h "^FLAT TIMING" $(TOP_COUPLED)/$$corner.log || echo "FLAT TIMING FAIL: $$corner func ended without a verdict"; \
	done | tee $(TOP_COUPLED)/verdicts.txt
	@rm -f $(TOP_COUPLED)/*.spef
	@! grep -q FAIL $(TOP_COUPLED)/verdicts.txt

# Own estimate of the static drop, fed at the bump map, and the bump map as
# sign-off's power sources (reports/ir_sources.toml)
TOP_IR_COLUMN_MW ?= 80
top-ir: $(TOP_FINAL).odb
	$(TOP_STAGE_ENV) STAGE_INPUT_DB=$< STAGE_CLOCK_TREE=1 IR_COLUMN_MW=$(TOP_IR_COLUMN_MW) \
	$(call place_and_route,flow/sic_top/ir.tcl,$(TOP_BUILD)/logs/ir.log)
	@cat $(TOP_BUILD)/reports/ir_drop.txt

# Picture of the placed top
top-picture: $(TOP_BUILD)/4_place.odb
	QT_QPA_PLATFORM=offscreen FLOW_KIT=flow/lib/asap7.tcl PICTURE_DEF=$(TOP_BUILD)/4_place.def \
	PICTURE_PNG=doc/images/sic_top_placed.png \
	openroad -no_splash -exit flow/sic_top/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

# Picture of the routed top, signal wires shown, supply mesh left out
top-picture-routed: $(TOP_FINAL).odb
	QT_QPA_PLATFORM=offscreen FLOW_KIT=flow/lib/asap7.tcl PICTURE_DEF=$(TOP_FINAL).def PICTURE_WIRES=1 \
	TOP_COLUMN_LEF=$(TOP_ABSTRACT) PICTURE_PNG=doc/images/sic_top_routed.png \
	openroad -no_splash -exit -threads $(TOOL_THREADS) flow/sic_top/picture.tcl > $(TOP_BUILD)/logs/picture_routed.log 2>&1

# Constraints and taps before routing
top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/sic_top.toml --early $(TOP_BUILD)/4_place.def
