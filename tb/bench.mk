# Testbench of sic_top: all runs in Verilator as sign-off builds them, the same runs in the
# team simulator, and the four-state run
SIM_POPPY ?= poppy sim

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

.PHONY: bench bench-poppy xcheck bench-clean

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

# Poppy, four-state
$(BENCH_DIR)/poppy/files.f: $(BENCH_SOURCES) $(BENCH_INCLUDES) $(BENCH_RTL) $(BENCH_MODELS)
	mkdir -p $(BENCH_DIR)/poppy
	printf '%s\n' +incdir+tb $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $@

$(BENCH_DIR)/poppy/%.verdict: $(BENCH_DIR)/poppy/files.f
	@echo "run $(call bench_plusargs,$*)"
	@timeout 1200 $(SIM_POPPY) -f $< --top $(BENCH_TOP) --seed $(BENCH_SEED) --threads 1 \
	  $(call bench_plusargs,$*) > $(BENCH_DIR)/poppy/$*.log 2>&1; \
	  $(call bench_verdict,$(BENCH_DIR)/poppy/$*.log,$@)

bench-poppy: $(addprefix $(BENCH_DIR)/poppy/,$(addsuffix .verdict,$(BENCH_RUNS)))
	@failed=0; for run in $(BENCH_RUNS); do \
	  printf '%-22s %s\n' $$run "$$(cat $(BENCH_DIR)/poppy/$$run.verdict)"; \
	  grep -qx PASS $(BENCH_DIR)/poppy/$$run.verdict || failed=1; \
	done; test $$failed = 0

xcheck: $(BENCH_DIR)/poppy/xcheck.verdict
	@printf '%-22s %s\n' xcheck "$$(cat $<)"; grep -qx PASS $<

bench-clean:
	rm -rf $(BENCH_DIR)/verilator $(BENCH_DIR)/poppy
