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
