# Hand-off views of both revisions for chip integration
#
# make handoff-base    base revision: sic_column and sic_top
# make handoff-eco     ECO revision: sic_top from the ECO database, sic_column as in the base
# make handoff-eco2    second ECO revision: sic_top from its database, sic_column as in the base
# make handoff         all three
#
# Each level's folder, $(BUILD)/handoff/REVISION/LEVEL, gets GDS, LEF,
# Liberty and SPEF at three corners, the final netlist, SDC per mode, the
# pin order and a MANIFEST.txt. The views are taken from the final stage
# of each level, so a stage whose inputs changed is rebuilt first.

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_COMMIT = $(shell git describe --always --dirty)
HANDOFF_CORNERS := slow typical fast
HANDOFF_CORNER_slow := SS
HANDOFF_CORNER_typical := TT
HANDOFF_CORNER_fast := FF
HANDOFF_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
HANDOFF_TITLE_base := base revision
HANDOFF_TITLE_eco := ECO revision
HANDOFF_TITLE_eco2 := second ECO revision
HANDOFF_ENV = FLOW_KIT=flow/lib/asap7.tcl TOOL_THREADS=$(TOOL_THREADS)

ECO_BUILD ?= $(BUILD)/sic_top_eco
ECO_SDC ?= constraints/sic_top_eco.sdc

.PHONY: handoff handoff-base handoff-eco handoff-eco2 handoff-force
handoff: handoff-base handoff-eco handoff-eco2
handoff-base: $(HANDOFF)/base/sic_column/MANIFEST.txt $(HANDOFF)/base/sic_top/MANIFEST.txt
handoff-eco: $(HANDOFF)/eco/sic_column/MANIFEST.txt $(HANDOFF)/eco/sic_top/MANIFEST.txt
handoff-eco2: $(HANDOFF)/eco2/sic_column/MANIFEST.txt $(HANDOFF)/eco2/sic_top/MANIFEST.txt
handoff-force:

# Views common to every level
# $(call handoff_level,REVISION,CELL,DATABASE,GDS,SDC,MODES,SLOW MACRO VIEWS,FAST MACRO VIEWS)
# The DEF, netlist and SPEF stand beside the database under its name.
# The kit has one set of extraction rules, which sign-off uses for its slow
# (max RC) and fast (min RC) corners alike, so every corner's SPEF is a copy
# of the level's own final extraction.
define handoff_level
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: $(3)
	@mkdir -p $$(@D)
	cp $(basename $(3)).v $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(3)
	@mkdir -p $$(@D)
	cp $(basename $(3)).spef $$@

$(HANDOFF)/$(1)/$(2)/$(2)_pins.txt: $(3) flow/handoff/pin_order.py
	@mkdir -p $$(@D)
	python3 flow/handoff/pin_order.py $(basename $(3)).def -o $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(3) $(5) flow/handoff/sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_DB=$(3) HANDOFF_SPEF=$(basename $(3)).spef HANDOFF_SDC=$(5) HANDOFF_MODE=$$* \
	HANDOFF_MACRO_LIBS_SLOW="$(7)" HANDOFF_MACRO_LIBS_FAST="$(8)" HANDOFF_OUT=$$@ \
	$$(call place_and_route,flow/handoff/sdc.tcl,$(HANDOFF_WORK)/$(1)_$(2)_$$*_sdc.log)

$(HANDOFF)/$(1)/$(2)/MANIFEST.txt: handoff-force $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .lef .v _pins.txt \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(6),_$(mode).sdc))
	python3 flow/handoff/manifest.py $$(@D) --commit "$(HANDOFF_COMMIT)" --title "$(2), $(HANDOFF_TITLE_$(1))"
endef

# Timing views and abstract of a top
# $(call handoff_top,REVISION,DATABASE,SDC NAME,MODE)
# The views are written from copies of the constraints without their input
# drivers, since a view counts the driver of the clock port into every arc.
# The ECO's constraints read the base file from their own folder, so both
# copies stand side by side.
define handoff_top
$(HANDOFF)/$(1)/sic_top/sic_top_%.lib: $(2) $(HANDOFF_WORK)/views_sdc/$(3).sdc $(HANDOFF_WORK)/views_sdc/sic_top.sdc \
  $(COLUMN_VIEWS)/sic_column_%.lib flow/handoff/views.tcl
	@mkdir -p $$(@D)
	$(HANDOFF_ENV) HANDOFF_DB=$(2) HANDOFF_SPEF=$(basename $(2)).spef HANDOFF_SDC=$(HANDOFF_WORK)/views_sdc/$(3).sdc \
	HANDOFF_MODE=$(4) HANDOFF_CORNER=$$(HANDOFF_CORNER_$$*) HANDOFF_MACRO_LIBS=$(COLUMN_VIEWS)/sic_column_$$*.lib \
	HANDOFF_CELL=sic_top HANDOFF_OUT=$$(@D) \
	$$(call place_and_route,flow/handoff/views.tcl,$(HANDOFF_WORK)/$(1)_sic_top_$$*_views.log)

$(HANDOFF)/$(1)/sic_top/sic_top.lef: $(2) flow/handoff/abstract.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	HANDOFF_DB=$(2) HANDOFF_OUT=$$@ $$(call place_and_route,flow/handoff/abstract.tcl,$(HANDOFF_WORK)/$(1)_sic_top_abstract.log)
endef

$(HANDOFF_WORK)/views_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# Base revision: the partition
# Its abstract and timing views are the ones the top was built with.
HANDOFF_COLUMN := $(HANDOFF)/base/sic_column
$(eval $(call handoff_level,base,sic_column,$(COLUMN)/8_route.odb,$(COLUMN)/sic_column.gds,$(COLUMN_SDC),func shift,$(HANDOFF_SRAM_LIB),$(HANDOFF_SRAM_LIB)))

$(HANDOFF_COLUMN)/sic_column_%.lib: $(COLUMN_VIEWS)/sic_column_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_COLUMN)/sic_column.lef: $(COLUMN_VIEWS)/sic_column_slow.lib
	@mkdir -p $(@D)
	cp $(COLUMN_VIEWS)/sic_column.lef $@

# Base revision: the top
$(eval $(call handoff_level,base,sic_top,$(TOP_FINAL).odb,$(TOP_GDS),$(TOP_SDC),func shift,$(TOP_COLUMN_LIB_SLOW),$(TOP_COLUMN_LIB_FAST)))
$(eval $(call handoff_top,base,$(TOP_FINAL).odb,sic_top,func))

# ECO revision: the partition
# The ECO leaves the partition as it is, so its folder links to the base's
# files.
HANDOFF_COLUMN_FILES := sic_column.gds sic_column.lef sic_column.v sic_column_pins.txt \
	$(foreach corner,$(HANDOFF_CORNERS),sic_column_$(corner).lib sic_column_$(corner).spef) \
	sic_column_func.sdc sic_column_shift.sdc

$(HANDOFF)/eco/sic_column/MANIFEST.txt: handoff-force $(addprefix $(HANDOFF)/eco/sic_column/,$(HANDOFF_COLUMN_FILES))
	python3 flow/handoff/manifest.py $(@D) --commit "$(HANDOFF_COMMIT)" --title "sic_column, ECO revision (the base revision's files, linked)"

$(addprefix $(HANDOFF)/eco/sic_column/,$(HANDOFF_COLUMN_FILES)): $(HANDOFF)/eco/sic_column/%: $(HANDOFF_COLUMN)/%
	@mkdir -p $(@D)
	ln -sfn ../../base/sic_column/$* $@

# ECO revision: the top
$(eval $(call handoff_level,eco,sic_top,$(ECO_BUILD)/9_eco.odb,$(ECO_BUILD)/sic_top_eco.gds,$(ECO_SDC),func_eco shift_eco,$(TOP_COLUMN_LIB_SLOW),$(TOP_COLUMN_LIB_FAST)))
$(eval $(call handoff_top,eco,$(ECO_BUILD)/9_eco.odb,sic_top_eco,func_eco))

# Second ECO revision: the partition, linked to the base's files, and the top
$(HANDOFF)/eco2/sic_column/MANIFEST.txt: handoff-force $(addprefix $(HANDOFF)/eco2/sic_column/,$(HANDOFF_COLUMN_FILES))
	python3 flow/handoff/manifest.py $(@D) --commit "$(HANDOFF_COMMIT)" --title "sic_column, second ECO revision (the base revision's files, linked)"

$(addprefix $(HANDOFF)/eco2/sic_column/,$(HANDOFF_COLUMN_FILES)): $(HANDOFF)/eco2/sic_column/%: $(HANDOFF_COLUMN)/%
	@mkdir -p $(@D)
	ln -sfn ../../base/sic_column/$* $@

$(eval $(call handoff_level,eco2,sic_top,$(ECO2_BUILD)/10_eco2.odb,$(ECO2_BUILD)/sic_top_eco2.gds,$(ECO_SDC),func_eco shift_eco,$(TOP_COLUMN_LIB_SLOW),$(TOP_COLUMN_LIB_FAST)))
$(eval $(call handoff_top,eco2,$(ECO2_BUILD)/10_eco2.odb,sic_top_eco,func_eco))
