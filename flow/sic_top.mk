# sic_top: synthesis, floorplan, power grid and placement
#
# make top-place     every stage up to a placed top, each saved as .odb and .def
# make top-picture   doc/images/sic_top_placed.png from the placed top
# make top-early     signoff's early checks on the placed top
#
# A stage reruns when the content of its inputs changes (content stamps
# under build/sic_top/stamps), not their dates.

TOP_BUILD ?= $(BUILD)/sic_top
TOP_SDC ?= constraints/sic_top.sdc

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

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-gds top-picture top-early top-clean \
	top-stamps-force

top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb
top-cts: $(TOP_BUILD)/5_cts.odb
top-route: $(TOP_BUILD)/8_final.odb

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
$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) flow/lib/asap7.tcl flow/lib/top_kit.tcl $(TOP_COLUMN_LIB_SLOW) $(TOP_COLUMN_LEF),$(TOP_CLOCK_GATE)))
$(TOP_NETLIST): export SYNTH_CLOCK_GATE = $(TOP_CLOCK_GATE)
$(TOP_NETLIST): $(TOP_STAMPS)/synth.md5
	$(call synthesize,sic_top,$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth,flow/lib/top_kit.tcl)

# Layout stages
# $(call top_stage,NAME,SCRIPT,INPUT DATABASE OR EMPTY,MORE INPUTS,MORE SETTINGS)
define top_stage
$(eval $(call top_stamp,$(1),flow/sic_top/setup.tcl flow/lib/asap7.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/top_paths.tcl $(2) $(3) $(4) $(TOP_SDC) $(TOP_COLUMN_FILES)))
$(TOP_BUILD)/$(1).odb: $(TOP_STAMPS)/$(1).md5 $(3)
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_STAGE_ENV) $(if $(3),STAGE_INPUT_DB=$(3)) $(5) \
	STAGE_OUTPUT_DB=$(TOP_BUILD)/$(1).odb STAGE_OUTPUT_DEF=$(TOP_BUILD)/$(1).def \
	$$(call place_and_route,$(2),$(TOP_BUILD)/logs/$(1).log)
endef

$(eval $(call top_stage,2_floorplan,flow/sic_top/floorplan.tcl,,$(TOP_NETLIST) $(TOP_ABSTRACT)))
$(eval $(call top_stage,3_pdn,flow/sic_top/pdn.tcl,$(TOP_BUILD)/2_floorplan.odb))
$(eval $(call top_stage,4_place,flow/sic_top/place.tcl,$(TOP_BUILD)/3_pdn.odb))
$(eval $(call top_stage,5_cts,flow/sic_top/cts.tcl,$(TOP_BUILD)/4_place.odb,flow/sic_top/clock_report.tcl))
$(eval $(call top_stage,6_groute,flow/sic_top/groute.tcl,$(TOP_BUILD)/5_cts.odb,flow/sic_top/clock_report.tcl,STAGE_CLOCK_TREE=1))
$(eval $(call top_stage,7_route,flow/sic_top/route.tcl,$(TOP_BUILD)/6_groute.odb,,STAGE_CLOCK_TREE=1))
$(eval $(call top_stage,8_final,flow/sic_top/final.tcl,$(TOP_BUILD)/7_route.odb,,STAGE_CLOCK_TREE=1))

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

$(eval $(call top_stamp,gds,flow/sic_top/gds.py $(TOP_BUILD)/8_final.def $(TOP_COLUMN_GDS)))
$(TOP_GDS): $(TOP_STAMPS)/gds.md5
	$(or $(PYTHON_EXE),python3) flow/sic_top/gds.py --def $(TOP_BUILD)/8_final.def --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TOP_LEFS) --cell-gds $(TOP_CELL_GDS) --block sic_column $(TOP_COLUMN_GDS) -o $@ \
	  > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -3 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_BUILD)/logs/gds.log

# Picture of the placed top
top-picture: $(TOP_BUILD)/4_place.odb
	QT_QPA_PLATFORM=offscreen FLOW_KIT=flow/lib/asap7.tcl PICTURE_DEF=$(TOP_BUILD)/4_place.def \
	PICTURE_PNG=doc/images/sic_top_placed.png \
	openroad -no_splash -exit flow/sic_top/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

# Constraints and taps before routing
top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/sic_top.toml --early $(TOP_BUILD)/4_place.def
