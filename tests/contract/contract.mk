# Contract bench of sic_top: contract violations and hresetn, in Verilator as
# sign-off builds it
#
# make contract-bench       every run on rtl/
# make eco2-contract-bench  every run on the second ECO revision's sources
# make t4-contract-bench    every run on the four-tap derivative's sources
# make contract-cases       tests/contract/cases and cases_t4 from the model

CONTRACT_TOP     := sic_contract_tb
CONTRACT_RUNS    := overtake update_gap clear_restart slot_restart ahead_drop clear_reset clear_release clear_copied \
                    late_chain dropped_chain passed_estimate cut_basis
CONTRACT_THREADS ?= 3
CONTRACT_PARTS   := sic_tb_pkg.sv sic_ahb_master.sv sic_ahb_checker.sv sic_cx_scoreboard.sv sic_downlink_checker.sv
CONTRACT_CASES   := $(wildcard tests/contract/cases/*/* tests/contract/cases_t4/*/*)

.PHONY: contract-bench eco2-contract-bench t4-contract-bench contract-cases

contract-cases:
	$(MODEL_PYTHON) tests/contract/gen_contract_cases.py tests/contract/cases
	$(MODEL_PYTHON) tests/contract/gen_contract_cases.py --taps 4 tests/contract/cases_t4

# $(1) output folder, $(2) folder of the testbench parts, $(3) what the build waits for,
# $(4) RTL and models
define contract_bench
$(1)/V$(CONTRACT_TOP): $(3) tests/contract/sic_contract_tb.sv
	mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(2) \
	  --top-module $(CONTRACT_TOP) -j $(CONTRACT_THREADS) --Mdir $(1) -o V$(CONTRACT_TOP) \
	  $(4) $(addprefix $(2)/,$(CONTRACT_PARTS)) tests/contract/sic_contract_tb.sv \
	  > $(1)/build.log 2>&1 || (tail -n 40 $(1)/build.log; exit 1)

$(1)/%.verdict: $(1)/V$(CONTRACT_TOP) $(CONTRACT_CASES)
	@echo "run +test=$$* +period_ns=$(BENCH_PERIOD)"
	@timeout 120 $(1)/V$(CONTRACT_TOP) +test=$$* +period_ns=$(BENCH_PERIOD) > $(1)/$$*.log 2>&1; \
	  $$(call bench_verdict,$(1)/$$*.log,$$@)
endef

contract_report = failed=0; for run in $(CONTRACT_RUNS); do \
	  printf '%-8s %-16s %s\n' $(2) $$run "$$(cat $(1)/$$run.verdict)"; \
	  grep -qx PASS $(1)/$$run.verdict || failed=1; \
	done; test $$failed = 0

CONTRACT_DIR      := $(BUILD)/contract/base
ECO2_CONTRACT_DIR := $(BUILD)/contract/eco2
T4_CONTRACT_DIR   := $(BUILD)/contract/t4

# The shell lists the patched copies when the build runs, after make has written them.
$(eval $(call contract_bench,$(CONTRACT_DIR),tb,$(BENCH_MODELS) $(BENCH_RTL) $(addprefix tb/,$(CONTRACT_PARTS)),\
  $(BENCH_MODELS) $(BENCH_RTL)))
$(eval $(call contract_bench,$(ECO2_CONTRACT_DIR),$(BUILD)/sic_top_eco2/src/tb,$(BUILD)/sic_top_eco2/src/applied.txt,\
  $(BUILD)/sic_top_eco2/src/tb/models/*.v $(BUILD)/sic_top_eco2/src/rtl/*.v))
$(eval $(call contract_bench,$(T4_CONTRACT_DIR),$(BUILD)/t4/src/tb,$(BUILD)/t4/src/applied.txt,\
  $(BUILD)/t4/src/tb/models/*.v $(BUILD)/t4/src/rtl/*.v))

contract-bench: $(addprefix $(CONTRACT_DIR)/,$(addsuffix .verdict,$(CONTRACT_RUNS)))
	@$(call contract_report,$(CONTRACT_DIR),base)

eco2-contract-bench: $(addprefix $(ECO2_CONTRACT_DIR)/,$(addsuffix .verdict,$(CONTRACT_RUNS)))
	@$(call contract_report,$(ECO2_CONTRACT_DIR),eco2)

t4-contract-bench: $(addprefix $(T4_CONTRACT_DIR)/,$(addsuffix .verdict,$(CONTRACT_RUNS)))
	@$(call contract_report,$(T4_CONTRACT_DIR),t4)
