# Own reports on the final layouts

REPORTS ?= $(BUILD)/reports
BREAKDOWN_COLUMN ?= $(BUILD)/sic_column/8_route
BREAKDOWN_TOP ?= $(BUILD)/sic_top/8_final

.PHONY: cell-breakdown

# Placed cells of each level by kind, from the final DEF and netlist
cell-breakdown: $(BREAKDOWN_COLUMN).odb $(BREAKDOWN_TOP).odb
	mkdir -p $(REPORTS)
	python3 scripts/cell_breakdown.py --level sic_column --def $(BREAKDOWN_COLUMN).def \
	    --netlist $(BREAKDOWN_COLUMN).v --csv $(REPORTS)/cell_breakdown_sic_column.csv
	python3 scripts/cell_breakdown.py --level sic_top --def $(BREAKDOWN_TOP).def \
	    --netlist $(BREAKDOWN_TOP).v --csv $(REPORTS)/cell_breakdown_sic_top.csv
