# Own reports on the final layouts

REPORTS ?= $(BUILD)/reports
BREAKDOWN_COLUMN ?= $(BUILD)/sic_column/8_route
BREAKDOWN_TOP ?= $(BUILD)/sic_top/8_final

.PHONY: cell-breakdown check-floorplan-column-final

# Placed cells of each level by kind, from the final DEF and netlist
cell-breakdown: $(BREAKDOWN_COLUMN).odb $(BREAKDOWN_TOP).odb
	mkdir -p $(REPORTS)
	python3 scripts/cell_breakdown.py --level sic_column --def $(BREAKDOWN_COLUMN).def \
	    --netlist $(BREAKDOWN_COLUMN).v --csv $(REPORTS)/cell_breakdown_sic_column.csv
	python3 scripts/cell_breakdown.py --level sic_top --def $(BREAKDOWN_TOP).def \
	    --netlist $(BREAKDOWN_TOP).v --csv $(REPORTS)/cell_breakdown_sic_top.csv

# Floorplan and scan targets on the partition's routed DEF, the layout that
# sign-off reads; check-floorplan-column reads the placed one for CI
check-floorplan-column-final: $(BREAKDOWN_COLUMN).odb
	python3 scripts/check_floorplan.py --def $(BREAKDOWN_COLUMN).def --chains $(BUILD)/sic_column/scan_chains.txt \
	  --flow flow/sic_column --lef $(FLOW_HOME)/platforms/asap7/lef

# Worst setup path by unit at the slow corner, one table a level
.PHONY: unit-paths-column unit-paths-top
unit_paths_column = UNIT_DB=$(COLUMN)/8_route.odb UNIT_SPEF=$(COLUMN)/8_route.spef UNIT_SDC=$(COLUMN_SDC)
unit_paths_top = UNIT_DB=$(TOP_BUILD)/8_final.odb UNIT_SPEF=$(TOP_BUILD)/8_final.spef UNIT_SDC=$(TOP_SDC) \
	UNIT_COLUMN_LIB=$(TOP_COLUMN_LIB_SLOW)
unit-paths-column: $(COLUMN)/8_route.odb
unit-paths-top: $(TOP_BUILD)/8_final.odb
unit-paths-column unit-paths-top: unit-paths-%:
	@mkdir -p $(REPORTS)
	FLOW_KIT=flow/lib/asap7.tcl UNIT_TABLE=$(REPORTS)/unit_paths_$*.txt $(unit_paths_$*) $(PNR) $(PNR_FLAGS) \
	  -log $(REPORTS)/unit_paths_$*.log scripts/unit_paths.tcl > /dev/null 2>&1 || { grep -h FAIL $(REPORTS)/unit_paths_$*.log; exit 1; }
	@cat $(REPORTS)/unit_paths_$*.txt
