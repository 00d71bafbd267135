# sic_top ECO revision: own checks against the base revision
#
# make eco-share     cells added, removed, resized and moved, and the clock tree
# make eco-equiv     the ECO netlist against the frozen RTL

ECO_BUILD ?= $(BUILD)/sic_top_eco
ECO_DEF ?= $(ECO_BUILD)/9_eco.def
ECO_NETLIST ?= $(ECO_BUILD)/9_eco.v
ECO_BASE_DEF ?= $(TOP_FINAL).def
ECO_CHECKS ?= $(ECO_BUILD)/checks
ECO_SHARE_MAX_PCT ?= 3

.PHONY: eco-share eco-equiv

# Disturbed share and frozen clock tree, from the two DEFs
eco-share: $(TOP_FINAL).odb $(ECO_DEF)
	@mkdir -p $(ECO_CHECKS)
	python3 scripts/eco_share.py --base $(ECO_BASE_DEF) --eco $(ECO_DEF) --max-pct $(ECO_SHARE_MAX_PCT) \
	  --report $(ECO_CHECKS)/eco_share.txt

# Equivalence of the ECO netlist to the frozen RTL, scan held off
# The eight partitions are compared at their pins, as cells of their slow
# view. Both clocks are listed, so the control rule is off.
eco-equiv: $(ECO_NETLIST)
	@mkdir -p $(ECO_CHECKS)
	$(call prove_equal,sic_top,$(TOP_RTL),$(ECO_NETLIST),$(TOP_BUILD)/synth/hints,$(ECO_CHECKS)/equiv,flow/lib/top_kit.tcl,core_clk hclk) \
	  > $(ECO_CHECKS)/equiv.log 2>&1 || { tail -3 $(ECO_CHECKS)/equiv.log; exit 1; }
	@tail -1 $(ECO_CHECKS)/equiv.log | cut -c1-160

.PHONY: eco-scan-sim slvt-eco eco-flat-timing

# Scan shift through the top's own chains of the ECO netlist
# The chains are the base's; the cell models are those of the base's run.
ECO_SCAN_SIM := $(ECO_BUILD)/scan_sim
eco-scan-sim: $(ECO_SCAN_SIM)/files.f
	$(call simulate_netlist,$<,scan_shift_top,$$(awk '/^chain/ {printf "+chain%s=%s ", $$2, $$5}' $(TOP_BUILD)/scan_chains.txt),$(ECO_SCAN_SIM)/sim.log)
	@grep "^pass\|^FAIL\|^scan shift" $(ECO_SCAN_SIM)/sim.log

$(ECO_SCAN_SIM)/files.f: $(TOP_SCAN_SIM)/files.f $(ECO_NETLIST)
	mkdir -p $(ECO_SCAN_SIM)
	sed 's|^$(TOP_FINAL).v$$|$(ECO_NETLIST)|' $< > $@
	grep -qx '$(ECO_NETLIST)' $@

# SLVT share of the ECO's cells
slvt-eco: $(ECO_DEF)
	python3 scripts/slvt_share.py $(ECO_DEF)

# Flat timing of the ECO revision, modes func_eco and shift_eco
ECO_FLAT := $(ECO_BUILD)/flat
eco-flat-timing: $(ECO_BUILD)/9_eco.odb
	@mkdir -p $(ECO_FLAT)
	@for corner in slow fast; do for mode in func_eco shift_eco; do \
	  FLOW_KIT=flow/lib/asap7.tcl TOP_SDC=$(ECO_SDC) FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	  FLAT_REPORT=$(ECO_FLAT)/$${corner}_$$mode.txt TOP_NETLIST=$(ECO_NETLIST) TOP_SPEF=$(ECO_BUILD)/9_eco.spef \
	  COLUMN_NETLIST=$(TOP_FLAT_COLUMN_NETLIST) COLUMN_SPEF=$(TOP_FLAT_COLUMN_SPEF) \
	  $(PNR) $(PNR_FLAGS) -log $(ECO_FLAT)/$${corner}_$$mode.log scripts/flat_timing.tcl > /dev/null 2>&1; \
	  grep -h "^FLAT TIMING" $(ECO_FLAT)/$${corner}_$$mode.log || echo "FLAT TIMING FAIL: $$corner $$mode ended without a verdict"; \
	done; done | tee $(ECO_FLAT)/verdicts.txt
	@! grep -q FAIL $(ECO_FLAT)/verdicts.txt
