# Function of the four-tap derivative: the testbench of tb/ at T = 4 on the
# patched copy in build/t4/src, and the derivative's own bench
#
# make t4-bench              every run of both benches and of the contract bench in Verilator
# make t4-bench-four-state   the same runs in the four-state simulator
# make t4-bench-faults       the derivative's bench on broken copies, each run must fail
# make t4-proofs             the proofs of the equivalent mutants, again at T = 4,
#                            with those of the seed-3 review draw
# make t4-proofs-fault       the same proofs on broken copies, each must fail
# make t4-cases              tests/cases_t4 from the model (model/model.mk)

T4_BENCH_DIR     := $(BUILD)/t4/bench
T4_BENCH_THREADS ?= 3
T4_BENCH_SEED    ?= 1
T4_BENCH_TB      := $(BUILD)/t4/src/tb
T4_BENCH_RTL      = $(wildcard $(T4_BENCH_TB)/models/*.v) $(sort $(wildcard $(BUILD)/t4/src/rtl/*.v))
T4_BENCH_SOURCES := $(addprefix $(T4_BENCH_TB)/,sic_tb_pkg.sv sic_ahb_master.sv sic_ahb_checker.sv \
                    sic_cx_scoreboard.sv sic_downlink_checker.sv)
T4_LOCKED_SOURCES := $(T4_BENCH_SOURCES) $(T4_BENCH_TB)/sic_top_tb.sv
T4_OWN_SOURCES   := $(T4_BENCH_SOURCES) tests/four_tap/sic_four_tap_tb.sv

# Runs of each bench, as sign-off names them; a comma in a run's test list is written as +.
T4_LOCKED_RUNS := $(BENCH_RUNS)
T4_OWN_RUNS    := single_element interlock pacing half_rule throughput saturation power_range

t4_plusargs = +test=$(subst +,$(bench_comma),$(1)) +seed=$(T4_BENCH_SEED) +period_ns=$(BENCH_PERIOD)

.PHONY: t4-bench t4-bench-locked t4-bench-own t4-bench-four-state t4-bench-faults t4-proofs t4-proofs-fault

# Verilator, as sign-off builds the benches
$(T4_BENCH_DIR)/locked/Vsic_top_tb: $(BUILD)/t4/src/applied.txt
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(T4_BENCH_TB) \
	  --top-module sic_top_tb -j $(T4_BENCH_THREADS) --Mdir $(@D) -o Vsic_top_tb \
	  $(T4_BENCH_RTL) $(T4_LOCKED_SOURCES) > $(@D)/build.log 2>&1 || (tail -n 40 $(@D)/build.log; exit 1)

$(T4_BENCH_DIR)/own/Vsic_four_tap_tb: $(BUILD)/t4/src/applied.txt tests/four_tap/sic_four_tap_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(T4_BENCH_TB) \
	  --top-module sic_four_tap_tb -j $(T4_BENCH_THREADS) --Mdir $(@D) -o Vsic_four_tap_tb \
	  $(T4_BENCH_RTL) $(T4_OWN_SOURCES) > $(@D)/build.log 2>&1 || (tail -n 40 $(@D)/build.log; exit 1)

$(T4_BENCH_DIR)/locked/%.verdict: $(T4_BENCH_DIR)/locked/Vsic_top_tb $(wildcard tests/cases_t4/*/*)
	@echo "run $(call t4_plusargs,$*)"
	@timeout 300 $< $(call t4_plusargs,$*) > $(@D)/$*.log 2>&1; $(call bench_verdict,$(@D)/$*.log,$@)

$(T4_BENCH_DIR)/own/%.verdict: $(T4_BENCH_DIR)/own/Vsic_four_tap_tb $(wildcard tests/cases_t4/*/*)
	@echo "run $(call t4_plusargs,$*)"
	@timeout 300 $< $(call t4_plusargs,$*) > $(@D)/$*.log 2>&1; $(call bench_verdict,$(@D)/$*.log,$@)

t4_report = failed=0; for run in $(2); do \
	  printf '%-8s %-22s %s\n' $(3) $$run "$$(cat $(1)/$$run.verdict)"; \
	  grep -qx PASS $(1)/$$run.verdict || failed=1; \
	done; test $$failed = 0

t4-bench-locked: $(addprefix $(T4_BENCH_DIR)/locked/,$(addsuffix .verdict,$(T4_LOCKED_RUNS)))
	@$(call t4_report,$(T4_BENCH_DIR)/locked,$(T4_LOCKED_RUNS),tb)

t4-bench-own: $(addprefix $(T4_BENCH_DIR)/own/,$(addsuffix .verdict,$(T4_OWN_RUNS)))
	@$(call t4_report,$(T4_BENCH_DIR)/own,$(T4_OWN_RUNS),four_tap)

# Every report, even where an earlier one fails; the contract bench is in tests/contract
t4-bench:
	@status=0; $(MAKE) --no-print-directory -k t4-bench-locked || status=1; \
	  $(MAKE) --no-print-directory -k t4-bench-own || status=1; \
	  $(MAKE) --no-print-directory -k t4-contract-bench || status=1; exit $$status

# Four-state simulator
$(T4_BENCH_DIR)/four_state/locked.f: $(BUILD)/t4/src/applied.txt
	mkdir -p $(@D)
	printf '%s\n' +incdir+$(T4_BENCH_TB) $(T4_BENCH_RTL) $(T4_LOCKED_SOURCES) > $@

$(T4_BENCH_DIR)/four_state/own.f: $(BUILD)/t4/src/applied.txt tests/four_tap/sic_four_tap_tb.sv
	mkdir -p $(@D)
	printf '%s\n' +incdir+$(T4_BENCH_TB) $(T4_BENCH_RTL) $(T4_OWN_SOURCES) > $@

$(T4_BENCH_DIR)/four_state/locked-%.verdict: $(T4_BENCH_DIR)/four_state/locked.f
	@echo "run $(call t4_plusargs,$*)"
	@timeout 1200 tools/four_state_sim.sh 1 sic_top_tb $< $(T4_BENCH_SEED) \
	  $(call t4_plusargs,$*) > $(@D)/locked-$*.log 2>&1; $(call bench_verdict,$(@D)/locked-$*.log,$@)

$(T4_BENCH_DIR)/four_state/own-%.verdict: $(T4_BENCH_DIR)/four_state/own.f
	@echo "run $(call t4_plusargs,$*)"
	@timeout 1200 tools/four_state_sim.sh 1 sic_four_tap_tb $< $(T4_BENCH_SEED) \
	  $(call t4_plusargs,$*) > $(@D)/own-$*.log 2>&1; $(call bench_verdict,$(@D)/own-$*.log,$@)

t4-bench-four-state: $(addprefix $(T4_BENCH_DIR)/four_state/locked-,$(addsuffix .verdict,$(T4_LOCKED_RUNS))) \
                     $(addprefix $(T4_BENCH_DIR)/four_state/own-,$(addsuffix .verdict,$(T4_OWN_RUNS)))
	@status=0; \
	  ($(call t4_report,$(T4_BENCH_DIR)/four_state,$(addprefix locked-,$(T4_LOCKED_RUNS)),tb)) || status=1; \
	  ($(call t4_report,$(T4_BENCH_DIR)/four_state,$(addprefix own-,$(T4_OWN_RUNS)),four_tap)) || status=1; \
	  exit $$status

# Broken copies of the derivative and broken expectations
t4-bench-faults: $(T4_BENCH_DIR)/own/Vsic_four_tap_tb
	tests/four_tap/faults.sh $(BUILD) 2

# The proofs of the equivalent mutants again at T = 4: the formal checks of
# tests/formal on the patched RTL, in a folder laid out as the project, with
# their own NUM_TAPS at 4. The stage's check also compares the fourth tap's
# power register, which only T = 4 has. t4-proofs-fault runs their broken
# copies, each of which must end in FAIL.
T4_FORMAL_ROOT := $(BUILD)/t4/tests/formal_root
T4_FORMAL_MAKE = $(MAKE) --no-print-directory -C $(T4_FORMAL_ROOT) -f $(CURDIR)/tests/formal/formal.mk \
	BUILD=$(abspath $(T4_FORMAL_ROOT))/out

$(T4_FORMAL_ROOT)/copied.txt: $(BUILD)/t4/src/applied.txt $(wildcard tests/formal/*) tests/four_tap/stage_read_count_t4.patch
	rm -rf $(T4_FORMAL_ROOT)
	mkdir -p $(T4_FORMAL_ROOT)/tests
	cp -r $(BUILD)/t4/src/rtl $(T4_FORMAL_ROOT)/rtl
	cp -r tests/formal $(T4_FORMAL_ROOT)/tests/formal
	patch -p1 -F 0 -s --no-backup-if-mismatch -d $(T4_FORMAL_ROOT) -i $(CURDIR)/tests/four_tap/stage_read_count_t4.patch
	sed -i 's/localparam NUM_TAPS = 3;/localparam NUM_TAPS = 4;/' $(T4_FORMAL_ROOT)/tests/formal/*.sv
	test $$(grep -l 'localparam NUM_TAPS = 4;' $(T4_FORMAL_ROOT)/tests/formal/*.sv | wc -l) = 7
	date > $@

t4-proofs: $(T4_FORMAL_ROOT)/copied.txt
	$(T4_FORMAL_MAKE) reset-window-proof reciprocal-reset-proof stage-count-proof cbank-release-proof seed3-proof \
	  mutant-proof

t4-proofs-fault: $(T4_FORMAL_ROOT)/copied.txt
	$(T4_FORMAL_MAKE) reset-window-proof-fault reciprocal-reset-proof-fault stage-count-proof-fault \
	  cbank-release-proof-fault seed3-proof-fault mutant-proof-fault
