# Hand-off views of the four-tap derivative: $(BUILD)/handoff/t4/LEVEL, made by
# the hand-off rules from the derivative's databases. The top's timing
# views take the derivative's partition views as their macros.

T4_COLUMN_VIEWS := $(BUILD)/sic_column_t4/views
HANDOFF_TITLE_t4 := four-tap derivative
.PHONY: handoff-t4
handoff: handoff-t4
handoff-t4: t4-column-gds t4-top-gds
	$(MAKE) --no-print-directory $(HANDOFF)/t4/sic_column/MANIFEST.txt $(HANDOFF)/t4/sic_top/MANIFEST.txt

$(eval $(call handoff_level,t4,sic_column,$(BUILD)/sic_column_t4/8_route.odb,$(BUILD)/sic_column_t4/sic_column.gds,constraints/sic_column.sdc,func shift,$(HANDOFF_SRAM_LIB),$(HANDOFF_SRAM_LIB)))

$(HANDOFF)/t4/sic_column/sic_column_%.lib: $(T4_COLUMN_VIEWS)/sic_column_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/t4/sic_column/sic_column.lef: $(T4_COLUMN_VIEWS)/sic_column_slow.lib
	@mkdir -p $(@D)
	cp $(T4_COLUMN_VIEWS)/sic_column.lef $@

$(eval $(call handoff_level,t4,sic_top,$(BUILD)/sic_top_t4/9_repair.odb,$(BUILD)/sic_top_t4/sic_top.gds,constraints/sic_top.sdc,func shift,$(T4_COLUMN_VIEWS)/sic_column_slow.lib,$(T4_COLUMN_VIEWS)/sic_column_fast.lib))

# handoff_top reads the partition views from COLUMN_VIEWS when it is called.
T4_STANDARD_COLUMN_VIEWS := $(COLUMN_VIEWS)
COLUMN_VIEWS := $(T4_COLUMN_VIEWS)
$(eval $(call handoff_top,t4,$(BUILD)/sic_top_t4/9_repair.odb,sic_top,func))
COLUMN_VIEWS := $(T4_STANDARD_COLUMN_VIEWS)
