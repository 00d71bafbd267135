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
UNIT_SRAMS ?= 12
unit_paths_column = UNIT_DB=$(COLUMN)/8_route.odb UNIT_SPEF=$(COLUMN)/8_route.spef UNIT_SDC=$(COLUMN_SDC) UNIT_SRAMS=$(UNIT_SRAMS)
unit_paths_top = UNIT_DB=$(TOP_FINAL).odb UNIT_SPEF=$(TOP_FINAL_SPEF) UNIT_SDC=$(TOP_SDC) \
	UNIT_COLUMN_LIB=$(TOP_COLUMN_LIB_SLOW)
unit-paths-column: $(COLUMN)/8_route.odb
unit-paths-top: $(TOP_FINAL).odb
unit-paths-column unit-paths-top: unit-paths-%:
	@mkdir -p $(REPORTS)
	FLOW_KIT=flow/lib/asap7.tcl UNIT_TABLE=$(REPORTS)/unit_paths_$*.txt $(unit_paths_$*) $(PNR) $(PNR_FLAGS) \
	  -log $(REPORTS)/unit_paths_$*.log scripts/unit_paths.tcl > /dev/null 2>&1 || { grep -h FAIL $(REPORTS)/unit_paths_$*.log; exit 1; }
	@cat $(REPORTS)/unit_paths_$*.txt

# Top's side of every partition pin against its budget, slow corner, mode func
# $(call check_pin_budgets,TOP FINAL STAGE,SDC,PARTITION SLOW VIEW,REPORT,LISTED MISSES[,SPEF])
# The final stage is named by its path without extension (build/sic_top/8_final),
# and its own extraction is read unless SPEF names another.
# The layouts are read as built and never made from here.
define check_pin_budgets
@mkdir -p $(dir $(4))
FLOW_KIT=flow/lib/asap7.tcl BUDGET_DB=$(1).odb BUDGET_SPEF=$(or $(6),$(1).spef) BUDGET_SDC=$(2) \
  BUDGET_VIEW=$(3) BUDGET_REPORT=$(4) BUDGET_LISTED="$(5)" $(PNR) $(PNR_FLAGS) -log $(basename $(4)).log \
  scripts/check_pin_budgets.tcl > /dev/null 2>&1 || { cat $(4) 2>/dev/null; grep -h "PIN BUDGETS FAIL" $(basename $(4)).log | tail -1; exit 1; }
@cat $(4)
endef

# The standard grade and the speed grade keep their misses, listed here
# (run signoff-13): the broadcast's column registers, the merge's pair
# registers and the ready and late registers stand far from the pins of the
# outer partitions, and some of the inner ones' (standard: u_column1 bs,
# u_column2 cx and u_column6 rx, 29 to 200 ps; speed grade: u_column1 bs,
# u_column2 rx and cx, u_column5 st and u_column6 rx and cx, 1 to 83 ps).
.PHONY: pin-budgets pin-budgets-hs
PIN_BUDGETS_LISTED := $(foreach group,rx cfg cx st,u_column0:$(group) u_column3:$(group) u_column4:$(group) u_column7:$(group)) \
	u_column0:bs u_column3:bs u_column4:bs u_column7:bs u_column1:bs u_column2:cx u_column6:rx
PIN_BUDGETS_LISTED_HS := $(foreach group,rx cfg cx st,u_column0:$(group) u_column3:$(group) u_column4:$(group) u_column7:$(group)) \
	u_column0:bs u_column4:bs u_column7:bs u_column1:bs u_column2:rx u_column2:cx u_column5:st u_column6:rx u_column6:cx

pin-budgets:
	$(call check_pin_budgets,$(BUILD)/sic_top/8_final,constraints/sic_top.sdc,$(BUILD)/sic_column/views/sic_column_slow.lib,$(REPORTS)/pin_budgets_sic_top.txt,$(PIN_BUDGETS_LISTED))

pin-budgets-hs:
	$(call check_pin_budgets,$(BUILD)/sic_top_hs/9_repair,constraints/sic_top_hs.sdc,$(BUILD)/sic_column_hs/views/sic_column_slow.lib,$(REPORTS)/pin_budgets_sic_top_hs.txt,$(PIN_BUDGETS_LISTED_HS),$(BUILD)/sic_top_hs/9_repair_rc.spef)
