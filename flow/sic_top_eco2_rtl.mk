# sic_top second ECO revision: the patched RTL and testbench, their synthesis and bench runs
#
# make eco2-src         copies of rtl/ and tb/ under build/sic_top_eco2/src with
#                       the revision's patches from eco/error_mask applied
# make eco2-rtl-lint    lint of the patched register block, a compile of the patched top
# make eco2-synth       the patched sic_top, synthesized as the base
# make eco2-bench       the testbench on the patched RTL, the base runs and error_mask
#
# Stages rerun when the content of their inputs changes (content stamps
# under build/sic_top_eco2/stamps).

ECO2_BUILD ?= $(BUILD)/sic_top_eco2
ECO2_SOURCE := $(ECO2_BUILD)/src
ECO2_STAMPS := $(ECO2_BUILD)/stamps
ECO2_PATCHES := eco/error_mask/rtl.patch $(wildcard eco/error_mask/tb.patch)

.PHONY: eco2-src eco2-rtl-lint eco2-synth eco2-bench eco2-clean eco2-stamps-force

eco2-clean:
	rm -rf $(ECO2_BUILD)

# Content stamps, as for the base stages
define eco2_stamp
$(ECO2_STAMPS)/$(1).md5: $(filter-out $(TOP_COLUMN_FILES),$(2)) eco2-stamps-force
	@mkdir -p $$(@D)
	@{ md5sum $(2) && echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
eco2-stamps-force:

# Patched sources
# A patch that does not apply exactly (no fuzz) stops the build.
ECO2_ORIGINALS := $(sort $(wildcard rtl/*.v) $(shell find tb -type f))
ECO2_APPLIED := $(ECO2_SOURCE)/applied.txt
eco2-src: $(ECO2_APPLIED)

$(eval $(call eco2_stamp,src,$(ECO2_ORIGINALS) $(ECO2_PATCHES)))
$(ECO2_APPLIED): $(ECO2_STAMPS)/src.md5
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)/rtl
	cp rtl/*.v $(ECO2_SOURCE)/rtl/
	cp -r tb $(ECO2_SOURCE)/tb
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -F 0 -s --no-backup-if-mismatch -d $(ECO2_SOURCE) -i $(CURDIR)/$$patch || exit 1; \
	  echo $$patch >> $@.new; \
	done
	mv $@.new $@

ECO2_RTL := $(addprefix $(ECO2_SOURCE)/,$(sort $(wildcard rtl/*.v)))
ECO2_BENCH_TB := $(ECO2_SOURCE)/tb
ECO2_BENCH_MODELS := $(subst tb/,$(ECO2_BENCH_TB)/,$(BENCH_MODELS))
ECO2_TOP_RTL := $(addprefix $(ECO2_SOURCE)/,$(TOP_RTL))
$(ECO2_RTL) $(ECO2_BENCH_MODELS): $(ECO2_APPLIED) ;

# Lint
# The register block is held to every warning but unused signals, since
# htrans[0] is unused. The rest of the design carries the base's width
# warnings, so it is only compiled.
ECO2_LINT_LOG := $(ECO2_BUILD)/lint/lint.log
eco2-rtl-lint: $(ECO2_LINT_LOG)

$(eval $(call eco2_stamp,lint,$(ECO2_RTL) $(ECO2_BENCH_MODELS)))
$(ECO2_LINT_LOG): $(ECO2_STAMPS)/lint.md5
	mkdir -p $(@D)
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL --top-module sic_regs \
	  $(ECO2_SOURCE)/rtl/sic_regs.v $(ECO2_SOURCE)/rtl/sic_sync.v > $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module sic_top \
	  $(ECO2_BENCH_MODELS) $(ECO2_RTL) >> $@.new 2>&1 || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

# Synthesis
# Same script, constraints, kit and clock gate setting as the base top.
ECO2_NETLIST := $(ECO2_BUILD)/synth/sic_top.v
eco2-synth: $(ECO2_NETLIST)

$(eval $(call eco2_stamp,synth,$(ECO2_TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) flow/lib/asap7.tcl flow/lib/top_kit.tcl $(TOP_COLUMN_LIB_SLOW) $(TOP_COLUMN_LEF),$(TOP_CLOCK_GATE)))
$(ECO2_NETLIST): export SYNTH_CLOCK_GATE = $(TOP_CLOCK_GATE)
$(ECO2_NETLIST): $(ECO2_STAMPS)/synth.md5
	$(call synthesize,sic_top,$(ECO2_TOP_RTL),$(TOP_SDC),$(ECO2_BUILD)/synth,flow/lib/top_kit.tcl)

# Testbench on the patched RTL
ECO2_BENCH_DIR := $(ECO2_BUILD)/bench
ECO2_BENCH_SOURCES := $(subst tb/,$(ECO2_BENCH_TB)/,$(BENCH_SOURCES))
ECO2_BENCH_INCLUDES := $(subst tb/,$(ECO2_BENCH_TB)/,$(BENCH_INCLUDES))
ECO2_BENCH_RUNS ?= $(BENCH_RUNS) error_mask
ECO2_BENCH_BINARY := $(ECO2_BENCH_DIR)/V$(BENCH_TOP)
$(ECO2_BENCH_SOURCES) $(ECO2_BENCH_INCLUDES): $(ECO2_APPLIED) ;

$(eval $(call eco2_stamp,bench,$(ECO2_BENCH_SOURCES) $(ECO2_BENCH_INCLUDES) $(ECO2_BENCH_MODELS) $(ECO2_RTL),$(BENCH_TOP)))
$(ECO2_BENCH_BINARY): $(ECO2_STAMPS)/bench.md5
	mkdir -p $(ECO2_BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(ECO2_BENCH_TB) \
	  --top-module $(BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(ECO2_BENCH_DIR) \
	  -o V$(BENCH_TOP) $(ECO2_BENCH_MODELS) $(ECO2_RTL) $(ECO2_BENCH_SOURCES) \
	  > $(ECO2_BENCH_DIR)/build.log 2>&1 || (tail -n 40 $(ECO2_BENCH_DIR)/build.log; exit 1)

$(eval $(call eco2_stamp,bench-runs,tb/bench.mk,$(BENCH_SEED) $(BENCH_PERIOD)))
$(ECO2_BENCH_DIR)/%.verdict: $(ECO2_BENCH_BINARY) $(ECO2_STAMPS)/bench-runs.md5
	@echo "run $(call bench_plusargs,$*)"
	@timeout 300 $(ECO2_BENCH_BINARY) $(call bench_plusargs,$*) > $(ECO2_BENCH_DIR)/$*.log 2>&1; \
	  $(call bench_verdict,$(ECO2_BENCH_DIR)/$*.log,$@)

eco2-bench: $(addprefix $(ECO2_BENCH_DIR)/,$(addsuffix .verdict,$(ECO2_BENCH_RUNS)))
	@failed=0; for run in $(ECO2_BENCH_RUNS); do \
	  printf '%-22s %s\n' $$run "$$(cat $(ECO2_BENCH_DIR)/$$run.verdict)"; \
	  grep -qx PASS $(ECO2_BENCH_DIR)/$$run.verdict || failed=1; \
	done; test $$failed = 0
