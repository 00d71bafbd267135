# Testbench of sic_top: all runs in Verilator as sign-off builds them, the same runs in the
# team simulator, and the four-state run

BENCH_DIR      := build/bench
BENCH_TOP      := sic_top_tb
BENCH_THREADS  ?= 3
BENCH_SEED     ?= 1
BENCH_PERIOD   ?= 1.01725
BENCH_SOURCES  := tb/sic_tb_pkg.sv tb/sic_ahb_master.sv tb/sic_ahb_checker.sv \
                  tb/sic_cx_scoreboard.sv tb/sic_downlink_checker.sv tb/sic_top_tb.sv
BENCH_INCLUDES := tb/sic_top_tests.svh
BENCH_RTL      ?= $(sort $(wildcard rtl/*.v))
BENCH_MODELS   ?= $(wildcard tb/models/*.v)

# One entry a run; a comma in a run's test list is written as +.
BENCH_RUNS := smoke workload config edge_taps+saturation small_n violations core_reset \
              ahb_reset both_resets ahb freeze downlink

bench_comma := ,
bench_plusargs = +test=$(subst +,$(bench_comma),$(1)) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD)

# A run passes when its last line of its own is BENCH PASS and nothing failed on the way.
# Lines starting with '- ' are the simulator's closing report.
bench_verdict = if grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && \
                   ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(1); \
                then echo PASS > $(2); else echo FAIL > $(2); fi

.PHONY: bench bench-four-state xcheck bench-clean

# Verilator
BENCH_BINARY := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_INCLUDES) $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb \
	  --top-module $(BENCH_TOP) -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/verilator \
	  -o V$(BENCH_TOP) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/verilator/build.log; exit 1)

$(BENCH_DIR)/verilator/%.verdict: $(BENCH_BINARY)
	@echo "run $(call bench_plusargs,$*)"
	@timeout 300 $(BENCH_BINARY) $(call bench_plusargs,$*) > $(BENCH_DIR)/verilator/$*.log 2>&1; \
	  $(call bench_verdict,$(BENCH_DIR)/verilator/$*.log,$@)

bench: $(addprefix $(BENCH_DIR)/verilator/,$(addsuffix .verdict,$(BENCH_RUNS)))
	@failed=0; for run in $(BENCH_RUNS); do \
	  printf '%-22s %s\n' $$run "$$(cat $(BENCH_DIR)/verilator/$$run.verdict)"; \
	  grep -qx PASS $(BENCH_DIR)/verilator/$$run.verdict || failed=1; \
	done; test $$failed = 0

# Four-state simulator
$(BENCH_DIR)/four_state/files.f: $(BENCH_SOURCES) $(BENCH_INCLUDES) $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)/four_state
	printf '%s\n' +incdir+tb $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $@

$(BENCH_DIR)/four_state/%.verdict: $(BENCH_DIR)/four_state/files.f
	@echo "run $(call bench_plusargs,$*)"
	@timeout 1200 tools/four_state_sim.sh 1 $(BENCH_TOP) $< $(BENCH_SEED) \
	  $(call bench_plusargs,$*) > $(BENCH_DIR)/four_state/$*.log 2>&1; \
	  $(call bench_verdict,$(BENCH_DIR)/four_state/$*.log,$@)

bench-four-state: $(addprefix $(BENCH_DIR)/four_state/,$(addsuffix .verdict,$(BENCH_RUNS)))
	@failed=0; for run in $(BENCH_RUNS); do \
	  printf '%-22s %s\n' $$run "$$(cat $(BENCH_DIR)/four_state/$$run.verdict)"; \
	  grep -qx PASS $(BENCH_DIR)/four_state/$$run.verdict || failed=1; \
	done; test $$failed = 0

xcheck: $(BENCH_DIR)/four_state/xcheck.verdict
	@printf '%-22s %s\n' xcheck "$$(cat $<)"; grep -qx PASS $<

bench-clean:
	rm -rf $(BENCH_DIR)/verilator $(BENCH_DIR)/four_state
