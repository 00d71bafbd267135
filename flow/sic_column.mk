# sic_column: synthesis to detailed placement
#
# Each stage writes a database (.odb) and a DEF. A stage runs again only
# when the content of its inputs changes: its stamp (.sha) holds their
# hashes and is rewritten only when they differ, so a new date alone
# redoes nothing.

COLUMN := $(BUILD)/sic_column
COLUMN_FLOW := flow/sic_column
COLUMN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/sic_column.json"))["files"]))')
COLUMN_SDC := constraints/sic_column.sdc
COLUMN_KIT := flow/lib/asap7.tcl
COLUMN_SESSION := $(COLUMN_FLOW)/setup.tcl $(COLUMN_KIT) flow/lib/checks.tcl tools/pnr_hooks.tcl $(COLUMN_SDC)

.PHONY: column-synth column-floorplan column-scan column-place column-stitch column-placed \
        column-cts column-groute column-route column-gds column-scan-sim slvt-column column-equiv column-equiv-routed column-early check-floorplan-column column-sram-clock column-picture column-picture-routed column-budget-wire column-ir column-views column-views-placed column-ci FORCE
FORCE:

column-synth: $(COLUMN)/synth/sic_column.v
column-floorplan: $(COLUMN)/1_floorplan.odb
column-scan: $(COLUMN)/2_scan.odb
column-place: $(COLUMN)/3_place.odb
column-stitch: $(COLUMN)/4_stitch.odb
column-placed: $(COLUMN)/5_placed.odb
column-cts: $(COLUMN)/6_cts.odb
column-groute: $(COLUMN)/7_groute.odb
column-route: $(COLUMN)/8_route.odb

# Content stamps
# $(call content_stamp,FILES)
define content_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi
endef

# $(call column_stage,SCRIPT,INPUT,OUTPUT STEM[,MORE SETTINGS])
define column_stage
@mkdir -p $(COLUMN)/logs $(COLUMN)/reports
rm -f $(3).odb
$(4) FLOW_INPUT=$(2) FLOW_OUTPUT=$(3) FLOW_REPORTS=$(COLUMN)/reports \
$(call place_and_route,$(COLUMN_FLOW)/$(1).tcl,$(COLUMN)/logs/$(1).log)
endef

# Synthesis
# Register enables of 16 bits and more become clock gates.
COLUMN_CLOCK_GATE := ICGx2_ASAP7_75t_L 16

$(COLUMN)/stamps/synth.sha: FORCE
	$(call content_stamp,$(COLUMN_RTL) $(COLUMN_SDC) $(COLUMN_KIT) $(SYNTH_SCRIPT) <(echo $(COLUMN_CLOCK_GATE)))

$(COLUMN)/synth/sic_column.v: export SDC_SCAN_FREE = 1
$(COLUMN)/synth/sic_column.v: export SYNTH_CLOCK_GATE = $(COLUMN_CLOCK_GATE)
$(COLUMN)/synth/sic_column.v: $(COLUMN)/stamps/synth.sha
	rm -rf $(COLUMN)/synth
	$(call synthesize,sic_column,$(COLUMN_RTL),$(COLUMN_SDC),$(COLUMN)/synth,$(COLUMN_KIT))

# Floorplan: outline, SRAM row, pins, taps, power grid
$(COLUMN)/stamps/floorplan.sha: $(COLUMN)/synth/sic_column.v FORCE
	$(call content_stamp,$< $(COLUMN_SESSION) $(addprefix $(COLUMN_FLOW)/,floorplan.tcl pins.tcl pdn.tcl))

$(COLUMN)/1_floorplan.odb: $(COLUMN)/stamps/floorplan.sha
	$(call column_stage,floorplan,$(COLUMN)/synth/sic_column.v,$(COLUMN)/1_floorplan)

# Scan swap
$(COLUMN)/stamps/scan.sha: $(COLUMN)/1_floorplan.odb FORCE
	$(call content_stamp,$< $(COLUMN_SESSION) flow/lib/scan.tcl $(COLUMN_FLOW)/scan_swap.tcl)

$(COLUMN)/2_scan.odb: $(COLUMN)/stamps/scan.sha
	$(call column_stage,scan_swap,$(COLUMN)/1_floorplan.odb,$(COLUMN)/2_scan)

# Global placement
$(COLUMN)/stamps/place.sha: $(COLUMN)/2_scan.odb FORCE
	$(call content_stamp,$< $(COLUMN_SESSION) flow/lib/spares.tcl $(COLUMN_FLOW)/place.tcl)

$(COLUMN)/3_place.odb: $(COLUMN)/stamps/place.sha
	$(call column_stage,place,$(COLUMN)/2_scan.odb,$(COLUMN)/3_place)

# Scan chains by location, stitched again in clock order with the tree
$(COLUMN)/stamps/stitch.sha: $(COLUMN)/3_place.odb FORCE
	$(call content_stamp,$< $(COLUMN_SESSION) flow/lib/scan.tcl $(COLUMN_FLOW)/scan_stitch.tcl)

$(COLUMN)/4_stitch.odb: $(COLUMN)/stamps/stitch.sha
	$(call column_stage,scan_stitch,$(COLUMN)/3_place.odb,$(COLUMN)/4_stitch,FLOW_CHAINS=$(COLUMN)/scan_chains_placed.txt)

# Repair, detailed placement and timing with ideal clocks
$(COLUMN)/stamps/placed.sha: $(COLUMN)/4_stitch.odb FORCE
	$(call content_stamp,$< $(COLUMN_SESSION) $(COLUMN_FLOW)/detail.tcl)

$(COLUMN)/5_placed.odb: $(COLUMN)/stamps/placed.sha
	$(call column_stage,detail,$(COLUMN)/4_stitch.odb,$(COLUMN)/5_placed)
	@cat $(COLUMN)/reports/placed_wns.txt $(COLUMN)/reports/placed_tns.txt $(COLUMN)/reports/placed_hold.txt

# Clock tree and scan chains in clock order, then repair at the slow and fast corners
$(COLUMN)/stamps/cts.sha: $(COLUMN)/5_placed.odb FORCE
	$(call content_stamp,$< $(COLUMN_SESSION) flow/lib/scan.tcl $(COLUMN_FLOW)/cts.tcl)

$(COLUMN)/6_cts.odb: $(COLUMN)/stamps/cts.sha
	$(call column_stage,cts,$(COLUMN)/5_placed.odb,$(COLUMN)/6_cts,FLOW_CORNERS="SS FF" FLOW_CHAINS=$(COLUMN)/scan_chains.txt)
	@cat $(COLUMN)/reports/cts_wns.txt $(COLUMN)/reports/cts_tns.txt

# Global route, judged before the detailed route
$(COLUMN)/stamps/groute.sha: $(COLUMN)/6_cts.odb FORCE
	$(call content_stamp,$< $(COLUMN_SESSION) $(COLUMN_FLOW)/groute.tcl)

$(COLUMN)/7_groute.odb: $(COLUMN)/stamps/groute.sha
	$(call column_stage,groute,$(COLUMN)/6_cts.odb,$(COLUMN)/7_groute,FLOW_CORNERS="SS FF")
	@cat $(COLUMN)/reports/groute_wns.txt $(COLUMN)/reports/groute_tns.txt $(COLUMN)/reports/groute_hold.txt

# Detailed route, antennas, fill; final DEF and netlist
# COLUMN_PAD_DRIVE_SPAN: an SRAM hold pad whose driver stands farther
# away than this (um) gets a buffer halfway along, 0 for none. The
# standard partition's sign-off read one pad's input over the slew limit
# on the layout of the mended RTL; the speed grade's and the derivative's
# partitions passed without it and set 0.
COLUMN_PAD_DRIVE_SPAN ?= 60
$(COLUMN)/stamps/route.sha: $(COLUMN)/7_groute.odb FORCE
	$(call content_stamp,$< $(COLUMN_SESSION) $(COLUMN_FLOW)/route.tcl \
	  $(if $(filter-out 0,$(COLUMN_PAD_DRIVE_SPAN)),<(echo pad_drive_span $(COLUMN_PAD_DRIVE_SPAN))))

$(COLUMN)/8_route.odb: $(COLUMN)/stamps/route.sha
	$(call column_stage,route,$(COLUMN)/7_groute.odb,$(COLUMN)/8_route,FLOW_CORNERS="SS FF" FLOW_PAD_DRIVE_SPAN=$(COLUMN_PAD_DRIVE_SPAN))
	@cat $(COLUMN)/reports/route_summary.txt $(COLUMN)/reports/route_setup_worst.txt $(COLUMN)/reports/route_tns.txt $(COLUMN)/reports/route_hold.txt

# Views for the top: abstract and a timing view a corner, a session each
COLUMN_VIEWS := $(COLUMN)/views
column-views: $(addprefix $(COLUMN_VIEWS)/sic_column_,slow.lib typical.lib fast.lib)

$(COLUMN)/stamps/views.sha: $(COLUMN)/8_route.odb FORCE
	$(call content_stamp,$< $(COLUMN_SESSION) $(COLUMN_FLOW)/views.tcl)

$(COLUMN_VIEWS)/sic_column_%.lib: $(COLUMN)/stamps/views.sha
	FLOW_INPUT=$(COLUMN)/8_route.odb FLOW_CORNER=$(COLUMN_CORNER_$*) FLOW_VIEWS=$(COLUMN_VIEWS) \
	$(call place_and_route,$(COLUMN_FLOW)/views.tcl,$(COLUMN)/logs/views_$*.log)

# Views of the placed partition, for the top's early checks in CI
COLUMN_VIEWS_PLACED := $(COLUMN)/views_placed
column-views-placed: $(addprefix $(COLUMN_VIEWS_PLACED)/sic_column_,slow.lib typical.lib fast.lib)

$(COLUMN)/stamps/views_placed.sha: $(COLUMN)/5_placed.odb FORCE
	$(call content_stamp,$< $(COLUMN_SESSION) $(COLUMN_FLOW)/views.tcl)

$(COLUMN_VIEWS_PLACED)/sic_column_%.lib: $(COLUMN)/stamps/views_placed.sha
	FLOW_INPUT=$(COLUMN)/5_placed.odb FLOW_CORNER=$(COLUMN_CORNER_$*) FLOW_VIEWS=$(COLUMN_VIEWS_PLACED) FLOW_WIRES=placement \
	$(call place_and_route,$(COLUMN_FLOW)/views.tcl,$(COLUMN)/logs/views_placed_$*.log)

COLUMN_CORNER_slow := SS
COLUMN_CORNER_typical := TT
COLUMN_CORNER_fast := FF

# GDS: the routed DEF with the kit's cell layouts, merged by KLayout
COLUMN_PLATFORM := $(FLOW_HOME)/platforms/asap7
COLUMN_LEFS := $(addprefix $(COLUMN_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
COLUMN_CELL_GDS := $(addprefix $(COLUMN_PLATFORM)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)
COLUMN_PYTHON := $(or $(PYTHON_EXE),python3)
column-gds: $(COLUMN)/sic_column.gds

# The SRAM has no layout in the kit, so its cell stays empty. The merge
# writes a new file at every run, and a top's sign-off judges only a
# partition GDS that the partition's own run judged, so the GDS is made
# again only when the content of its inputs changes.
$(COLUMN)/stamps/gds.sha: $(COLUMN)/8_route.odb FORCE
	$(call content_stamp,$(COLUMN)/8_route.def $(COLUMN_FLOW)/gds.py $(COLUMN_LEFS) $(COLUMN_CELL_GDS))

$(COLUMN)/sic_column.gds: $(COLUMN)/stamps/gds.sha
	$(COLUMN_PYTHON) $(COLUMN_FLOW)/gds.py --def $(COLUMN)/8_route.def --lyt $(COLUMN_PLATFORM)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(COLUMN_LEFS)) $(addprefix --cells ,$(COLUMN_CELL_GDS)) --allow-empty '^fakeram' -o $@

# Scan shift through both chains of the routed netlist
# The kit has cell models for RVT only; run-time copies with the module
# names of the LVT and SLVT cells (and without the shared primitives) stand
# in for the other flavours.
COLUMN_SCAN_SIM := $(COLUMN)/scan_sim
COLUMN_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
column-scan-sim: $(COLUMN_SCAN_SIM)/files.f
	$(call simulate_netlist,$<,scan_shift_column,$$(awk '/^chain/ {printf "+chain%s=%s ", $$2, $$5}' $(COLUMN)/scan_chains.txt),$(COLUMN_SCAN_SIM)/sim.log)
	@grep "^pass\|^FAIL\|^scan shift" $(COLUMN_SCAN_SIM)/sim.log

$(COLUMN_SCAN_SIM)/files.f: $(COLUMN)/8_route.odb scripts/scan_shift_column.sv
	rm -rf $(COLUMN_SCAN_SIM)
	mkdir -p $(COLUMN_SCAN_SIM)
	for model in $(COLUMN_CELL_MODELS); do \
	  cp $$model $(COLUMN_SCAN_SIM)/; \
	  for flavour in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model \
	      > $(COLUMN_SCAN_SIM)/$$(basename $$model .v)_$$flavour.v; \
	  done; \
	done
	ls $(COLUMN_SCAN_SIM)/*.v > $@
	echo tb/models/fakeram_256x128.v $(COLUMN)/8_route.v scripts/scan_shift_column.sv | tr ' ' '\n' >> $@

# SLVT share of the routed partition
slvt-column: $(COLUMN)/8_route.odb
	python3 scripts/slvt_share.py $(COLUMN)/8_route.def

# Equivalence of the placed netlist to the RTL, scan held off
column-equiv: $(COLUMN)/5_placed.odb
	$(call prove_equal,sic_column,$(COLUMN_RTL),$(COLUMN)/5_placed.v,$(COLUMN)/synth/hints,$(COLUMN)/equiv,$(COLUMN_KIT)) \
	  > $(COLUMN)/logs/equiv.log 2>&1 || { tail -3 $(COLUMN)/logs/equiv.log; exit 1; }
	@tail -1 $(COLUMN)/logs/equiv.log | cut -c1-160

# Equivalence of the routed netlist to the RTL
column-equiv-routed: $(COLUMN)/8_route.odb
	$(call prove_equal,sic_column,$(COLUMN_RTL),$(COLUMN)/8_route.v,$(COLUMN)/synth/hints,$(COLUMN)/equiv_routed,$(COLUMN_KIT)) \
	  > $(COLUMN)/logs/equiv_routed.log 2>&1 || { tail -3 $(COLUMN)/logs/equiv_routed.log; exit 1; }
	@tail -1 $(COLUMN)/logs/equiv_routed.log | cut -c1-160

# Floorplan and scan targets on the placed DEF
check-floorplan-column: $(COLUMN)/5_placed.odb
	python3 scripts/check_floorplan.py --def $(COLUMN)/5_placed.def --chains $(COLUMN)/scan_chains_placed.txt \
	  --flow $(COLUMN_FLOW) --lef $(FLOW_HOME)/platforms/asap7/lef

# SRAM clock slew and arrival on the routed partition, a session a corner
# Every corner is run and written before the verdict, so a failing one
# does not hide the others.
COLUMN_SRAM_CLOCK := $(COLUMN)/reports/sram_clock_slew.txt
column-sram-clock: $(COLUMN)/8_route.odb
	@mkdir -p $(COLUMN)/reports $(COLUMN)/logs
	@rm -f $(COLUMN_SRAM_CLOCK); status=0; \
	for corner in SS TT FF; do \
	  ( SRAM_CLOCK_CORNER=$$corner SRAM_CLOCK_REPORT=$(COLUMN_SRAM_CLOCK) FLOW_KIT=$(COLUMN_KIT) \
	    COLUMN_DB=$< COLUMN_SPEF=$(COLUMN)/8_route.spef COLUMN_SDC=$(COLUMN_SDC) \
	    $(call place_and_route,scripts/check_sram_clock_slew.tcl,$(COLUMN)/logs/sram_clock_$$corner.log) ) || status=1; \
	  grep -h "^SRAM CLOCK" $(COLUMN)/logs/sram_clock_$$corner.log || { echo "SRAM CLOCK FAIL: $$corner ended without a verdict"; status=1; }; \
	done; \
	test $$(grep -c "^verdict .. PASS" $(COLUMN_SRAM_CLOCK)) -eq 3 || status=1; \
	exit $$status

# Constraints and taps before routing
column-early: $(COLUMN)/5_placed.odb
	signoff run signoff/sic_column.toml --early $(COLUMN)/5_placed.def

# Spine-to-pin paths behind the port budgets
column-budget-wire:
	@mkdir -p $(COLUMN)/reports $(COLUMN)/logs
	FLOW_REPORTS=$(COLUMN)/reports $(call place_and_route,$(COLUMN_FLOW)/budget_wire.tcl,$(COLUMN)/logs/budget_wire.log)
	@grep "^wire " $(COLUMN)/logs/budget_wire.log | tee $(COLUMN)/reports/budget_wire.txt

# Own estimate of the static drop after placement
column-ir: $(COLUMN)/5_placed.odb
	FLOW_INPUT=$< FLOW_REPORTS=$(COLUMN)/reports $(call place_and_route,$(COLUMN_FLOW)/ir.tcl,$(COLUMN)/logs/ir.log)
	@cat $(COLUMN)/reports/ir_drop.txt

# Picture of the placed partition
column-picture: $(COLUMN)/5_placed.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COLUMN)/5_placed.def PICTURE_PNG=doc/images/sic_column_placed.png \
	  openroad -no_splash -exit $(COLUMN_FLOW)/picture.tcl > $(COLUMN)/logs/picture.log 2>&1

# Picture of the routed partition
column-picture-routed: $(COLUMN)/8_route.odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COLUMN)/8_route.def PICTURE_PNG=doc/images/sic_column_routed.png PICTURE_WIRES=1 PICTURE_RESOLUTION=0.6 \
	  openroad -no_splash -exit -threads 4 $(COLUMN_FLOW)/picture.tcl > $(COLUMN)/logs/picture_routed.log 2>&1

column-ci: column-placed column-equiv check-floorplan-column column-early
