# Unit testbenches of the partition, the stage and the top's units, in Verilator

UNIT_DIR := $(BUILD)/unit
UNIT_THREADS ?= 3
UNIT_BENCHES := stage:sic_stage_tb:tests/unit/stage/files.f \
                regs:sic_regs_tb:tests/unit/top/regs_files.f \
                seq:sic_seq_tb:tests/unit/top/seq_files.f \
                top:sic_top_unit_tb:tests/unit/top/top_files.f \
                sram:sic_sram_tb:tests/unit/sram/files.f

.PHONY: unit unit-column unit-sram-fault

# A bench passes when its last verdict line is BENCH PASS.
unit: unit-column
	@failed=0; for entry in $(UNIT_BENCHES); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; top=$${rest%%:*}; files=$${rest#*:}; \
	  mkdir -p $(UNIT_DIR)/$$name; \
	  if verilator --binary --timing -j $(UNIT_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	       --top-module $$top -Mdir $(UNIT_DIR)/$$name -f $$files > $(UNIT_DIR)/$$name/build.log 2>&1 && \
	     timeout 300 $(UNIT_DIR)/$$name/V$$top > $(UNIT_DIR)/$$name/run.log 2>&1 && \
	     grep -v '^-' $(UNIT_DIR)/$$name/run.log | grep BENCH | tail -n 1 | grep -qx 'BENCH PASS'; \
	  then printf '%-8s PASS\n' $$name; else printf '%-8s FAIL\n' $$name; failed=1; fi; \
	done; test $$failed = 0

unit-column:
	tests/unit/column/run.sh $(UNIT_THREADS)

# The SRAM wrapper's bench on three broken copies of the wrapper, each of
# which it must catch
unit-sram-fault:
	tests/unit/sram/fault.sh $(UNIT_DIR) $(UNIT_THREADS)

# The four-tap derivative's blend-state ring in lockstep with the indexed
# store of rtl/, on a copy of the patched unit under its own module name
UNIT_RING_DIR := $(BUILD)/unit_ring
UNIT_RING_COPY := $(UNIT_RING_DIR)/sic_update_ring.v

.PHONY: unit-t4-ring unit-t4-ring-fault unit-t4-ring-copy

unit-t4-ring-copy: t4-src
	mkdir -p $(UNIT_RING_DIR)
	sed 's/^module sic_update #/module sic_update_ring #/' $(BUILD)/t4/src/rtl/sic_update.v > $(UNIT_RING_COPY).new
	grep -q '^module sic_update_ring #' $(UNIT_RING_COPY).new
	mv $(UNIT_RING_COPY).new $(UNIT_RING_COPY)

unit-t4-ring: unit-t4-ring-copy
	@tests/unit/update_ring/run.sh $(UNIT_RING_COPY) $(UNIT_RING_DIR)/bench $(UNIT_THREADS); status=$$?; \
	  grep -m 1 'cycles,' $(UNIT_RING_DIR)/bench/run.log 2>/dev/null; exit $$status

# The same bench on broken copies of the ring, each of which it must catch
unit-t4-ring-fault: unit-t4-ring-copy
	tests/unit/update_ring/fault.sh $(UNIT_RING_COPY) $(UNIT_RING_DIR) $(UNIT_THREADS)
