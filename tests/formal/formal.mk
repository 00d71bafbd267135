# Formal proofs, in SymbiYosys

FORMAL_DIR := $(BUILD)/formal

.PHONY: mutant-proof mutant-proof-fault reset-window-proof reset-window-proof-fault
.PHONY: reciprocal-reset-proof reciprocal-reset-proof-fault stage-count-proof stage-count-proof-fault
.PHONY: cbank-release-proof cbank-release-deep cbank-release-proof-fault
.PHONY: apply-interlock-proof apply-interlock-proof-fault apply-antenna-proof apply-antenna-proof-fault
.PHONY: stage-snapshot-proof stage-snapshot-proof-fault cbank-zero-proof cbank-zero-proof-fault
.PHONY: cbank-writeback-proof apply-queue-proof apply-queue-proof-fault seed3-proof seed3-proof-fault

# Basis marker at the partitions (the equivalence of the top's mutant 26), then
# the reach check that keeps it from passing vacuously. A run passes only when
# SymbiYosys ends in PASS. The proofs of the partition's mutants run first.
mutant-proof: reciprocal-reset-proof stage-count-proof cbank-release-proof seed3-proof
	mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/sos_marker_proof tests/formal/sos_marker.sby proof > $(FORMAL_DIR)/sos_marker_proof.log 2>&1; \
	  status=$$?; tail -n 3 $(FORMAL_DIR)/sos_marker_proof.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/sos_marker_proof/PASS
	sby -f -d $(FORMAL_DIR)/sos_marker_reach tests/formal/sos_marker.sby reach > $(FORMAL_DIR)/sos_marker_reach.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/sos_marker_reach.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/sos_marker_reach/PASS

# The same proof on a sequencer with the marker flag on the wrong beats must
# end in FAIL with a counterexample.
mutant-proof-fault:
	rm -rf $(FORMAL_DIR)/fault_rtl
	mkdir -p $(FORMAL_DIR)/fault_rtl
	cp rtl/sic_seq.v $(FORMAL_DIR)/fault_rtl/
	patch -s $(FORMAL_DIR)/fault_rtl/sic_seq.v tests/formal/marker_fault.patch
	FAULT_RTL=$(abspath $(FORMAL_DIR))/fault_rtl \
	  sby -f -d $(FORMAL_DIR)/sos_marker_fault tests/formal/sos_marker.sby fault > $(FORMAL_DIR)/sos_marker_fault.log 2>&1; \
	  status=$$?; grep -E 'failed assertion|DONE' $(FORMAL_DIR)/sos_marker_fault.log; \
	  test $$status = 2 && test -f $(FORMAL_DIR)/sos_marker_fault/FAIL

# A partition's cancelled-beat register without its reset against the merge's
# reset (the equivalence of the partition's mutant 4), then its reach check.
reset-window-proof:
	mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/reset_window_proof tests/formal/reset_window.sby proof > $(FORMAL_DIR)/reset_window_proof.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/reset_window_proof.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/reset_window_proof/PASS
	sby -f -d $(FORMAL_DIR)/reset_window_reach tests/formal/reset_window.sby reach > $(FORMAL_DIR)/reset_window_reach.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/reset_window_reach.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/reset_window_reach/PASS

# Without the two-edge core reset in test mode the same check must end in FAIL.
reset-window-proof-fault:
	mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/reset_window_fault tests/formal/reset_window.sby fault > $(FORMAL_DIR)/reset_window_fault.log 2>&1; \
	  status=$$?; grep -E 'failed assertion|DONE' $(FORMAL_DIR)/reset_window_fault.log; \
	  test $$status = 2 && test -f $(FORMAL_DIR)/reset_window_fault/FAIL

# The stage's reciprocal pipeline without its reset against the design, behind
# the top's reset generation (the equivalence of the partition's mutant 96),
# then its reach check.
reciprocal-reset-proof:
	mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/reciprocal_reset_proof tests/formal/reciprocal_reset.sby proof > $(FORMAL_DIR)/reciprocal_reset_proof.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/reciprocal_reset_proof.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/reciprocal_reset_proof/PASS
	sby -f -d $(FORMAL_DIR)/reciprocal_reset_reach tests/formal/reciprocal_reset.sby reach > $(FORMAL_DIR)/reciprocal_reset_reach.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/reciprocal_reset_reach.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/reciprocal_reset_reach/PASS

# With core resets of 4 cycles after the first the same check must end in FAIL.
reciprocal-reset-proof-fault:
	mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/reciprocal_reset_fault tests/formal/reciprocal_reset.sby fault > $(FORMAL_DIR)/reciprocal_reset_fault.log 2>&1; \
	  status=$$?; grep -E 'failed assertion|DONE' $(FORMAL_DIR)/reciprocal_reset_fault.log; \
	  test $$status = 2 && test -f $(FORMAL_DIR)/reciprocal_reset_fault/FAIL

# The stage against its copy with the element counter running while idle (the
# equivalence of the partition's mutant 19), then its reach check. The copy is
# written from the patch, which must apply to the current stage.
STAGE_MUTANT_DIR := $(FORMAL_DIR)/stage_mutant_rtl

stage-count-proof:
	rm -rf $(STAGE_MUTANT_DIR)
	mkdir -p $(STAGE_MUTANT_DIR)
	cp rtl/sic_stage.v $(STAGE_MUTANT_DIR)/
	patch -s $(STAGE_MUTANT_DIR)/sic_stage.v tests/formal/stage_read_count.patch
	MUTANT_RTL=$(abspath $(STAGE_MUTANT_DIR)) \
	  sby -f -d $(FORMAL_DIR)/stage_count_proof tests/formal/stage_read_count.sby proof > $(FORMAL_DIR)/stage_count_proof.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/stage_count_proof.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/stage_count_proof/PASS
	MUTANT_RTL=$(abspath $(STAGE_MUTANT_DIR)) \
	  sby -f -d $(FORMAL_DIR)/stage_count_reach tests/formal/stage_read_count.sby reach > $(FORMAL_DIR)/stage_count_reach.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/stage_count_reach.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/stage_count_reach/PASS

# A copy whose counter also keeps its idle count when a half starts must end in FAIL.
STAGE_FAULT_DIR := $(FORMAL_DIR)/stage_fault_rtl

stage-count-proof-fault:
	rm -rf $(STAGE_FAULT_DIR)
	mkdir -p $(STAGE_FAULT_DIR)
	cp rtl/sic_stage.v $(STAGE_FAULT_DIR)/
	patch -s $(STAGE_FAULT_DIR)/sic_stage.v tests/formal/stage_read_count.patch
	patch -s $(STAGE_FAULT_DIR)/sic_stage.v tests/formal/stage_read_count_fault.patch
	FAULT_RTL=$(abspath $(STAGE_FAULT_DIR)) \
	  sby -f -d $(FORMAL_DIR)/stage_count_fault tests/formal/stage_read_count.sby fault > $(FORMAL_DIR)/stage_count_fault.log 2>&1; \
	  status=$$?; grep -E 'failed assertion|DONE' $(FORMAL_DIR)/stage_count_fault.log; \
	  test $$status = 2 && test -f $(FORMAL_DIR)/stage_count_fault/FAIL

# Releases of the write buffer against the clear sweep, and the words of a
# clean slot at its release (the partition's mutants 100 and 101, and the two
# facts behind 26 and 94), and apply's lead on the receive stream that both
# assume, each with its reach check. The release proof is run again on copies
# with mutant 26 and mutant 94, written from their patches.
CBANK_MUTANT_DIR := $(FORMAL_DIR)/cbank_mutant_rtl

cbank-release-proof:
	mkdir -p $(FORMAL_DIR)
	for task in proof words reach words_reach apply apply_reach; do \
	  sby -f -d $(FORMAL_DIR)/cbank_release_$$task tests/formal/cbank_release.sby $$task > $(FORMAL_DIR)/cbank_release_$$task.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/cbank_release_$$task.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/cbank_release_$$task/PASS || exit 1; \
	done
	for mutant in 26 94; do \
	  rm -rf $(CBANK_MUTANT_DIR)_$$mutant && mkdir -p $(CBANK_MUTANT_DIR)_$$mutant && \
	  cp rtl/sic_cbank.v $(CBANK_MUTANT_DIR)_$$mutant/ && \
	  patch -s $(CBANK_MUTANT_DIR)_$$mutant/sic_cbank.v tests/formal/cbank_mutant_$$mutant.patch || exit 1; \
	  MUTANT_RTL=$(abspath $(CBANK_MUTANT_DIR))_$$mutant \
	    sby -f -d $(FORMAL_DIR)/cbank_release_mutant_$$mutant tests/formal/cbank_release.sby mutant > $(FORMAL_DIR)/cbank_release_mutant_$$mutant.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/cbank_release_mutant_$$mutant.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/cbank_release_mutant_$$mutant/PASS || exit 1; \
	done

# The deep reach check, a bounded run that must break its assertion, since the
# case it shows needs a marker, which comes only after the sweep of the reset,
# and the words of a clean slot in the copy with mutant 94. Each takes about
# three minutes, so they stay out of mutant-proof.
CBANK_WORDS_DIR := $(FORMAL_DIR)/cbank_words_mutant_rtl

cbank-release-deep:
	mkdir -p $(FORMAL_DIR)
	sby -f -d $(FORMAL_DIR)/cbank_release_reach_old tests/formal/cbank_release.sby reach_old > $(FORMAL_DIR)/cbank_release_reach_old.log 2>&1; \
	  status=$$?; grep -E 'failed assertion|DONE' $(FORMAL_DIR)/cbank_release_reach_old.log; \
	  test $$status = 2 && test -f $(FORMAL_DIR)/cbank_release_reach_old/FAIL
	rm -rf $(CBANK_WORDS_DIR)
	mkdir -p $(CBANK_WORDS_DIR)
	cp rtl/sic_cbank.v $(CBANK_WORDS_DIR)/
	patch -s $(CBANK_WORDS_DIR)/sic_cbank.v tests/formal/cbank_mutant_94.patch
	MUTANT_RTL=$(abspath $(CBANK_WORDS_DIR)) \
	  sby -f -d $(FORMAL_DIR)/cbank_release_mutant_words tests/formal/cbank_release.sby mutant_words > $(FORMAL_DIR)/cbank_release_mutant_words.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/cbank_release_mutant_words.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/cbank_release_mutant_words/PASS

# A bank whose sweep restarts at every marker must end in FAIL, and so must an
# apply that ignores its queue and the odd tone's interlock.
CBANK_FAULT_DIR := $(FORMAL_DIR)/cbank_fault_rtl

cbank-release-proof-fault:
	rm -rf $(CBANK_FAULT_DIR)
	mkdir -p $(CBANK_FAULT_DIR)
	cp rtl/sic_cbank.v rtl/sic_apply.v $(CBANK_FAULT_DIR)/
	patch -s $(CBANK_FAULT_DIR)/sic_cbank.v tests/formal/cbank_release_fault.patch
	patch -s $(CBANK_FAULT_DIR)/sic_apply.v tests/formal/cbank_apply_fault.patch
	FAULT_RTL=$(abspath $(CBANK_FAULT_DIR)) \
	  sby -f -d $(FORMAL_DIR)/cbank_release_fault tests/formal/cbank_release.sby fault > $(FORMAL_DIR)/cbank_release_fault.log 2>&1; \
	  status=$$?; grep -E 'failed assertion|DONE' $(FORMAL_DIR)/cbank_release_fault.log; \
	  test $$status = 2 && test -f $(FORMAL_DIR)/cbank_release_fault/FAIL
	FAULT_RTL=$(abspath $(CBANK_FAULT_DIR)) \
	  sby -f -d $(FORMAL_DIR)/cbank_apply_fault tests/formal/cbank_release.sby apply_fault > $(FORMAL_DIR)/cbank_apply_fault.log 2>&1; \
	  status=$$?; grep -E 'failed assertion|DONE' $(FORMAL_DIR)/cbank_apply_fault.log; \
	  test $$status = 2 && test -f $(FORMAL_DIR)/cbank_apply_fault/FAIL

# Survivors of the partition's review draw with seed 3 at T = 4 (numbers of
# that draw): apply's queue without its reset (11), its interlock term on the
# receive stream (21), its antenna counter while idle (99), the stage's DELTA
# taken outside the markers (107), the bank's zero flags taken a cycle late
# (27 and 91), and the release facts again on the copy that writes back every
# release of slot 3 (16). Each proof passes only when SymbiYosys ends in PASS,
# and each has its reach check.
seed3-proof: apply-queue-proof apply-interlock-proof apply-antenna-proof stage-snapshot-proof cbank-zero-proof \
  cbank-writeback-proof

seed3-proof-fault: apply-queue-proof-fault apply-interlock-proof-fault apply-antenna-proof-fault \
  stage-snapshot-proof-fault cbank-zero-proof-fault

APPLY_QUEUE_DIR := $(FORMAL_DIR)/apply_queue_rtl

apply-queue-proof:
	rm -rf $(APPLY_QUEUE_DIR)
	mkdir -p $(APPLY_QUEUE_DIR)
	cp rtl/sic_apply.v $(APPLY_QUEUE_DIR)/
	patch -s $(APPLY_QUEUE_DIR)/sic_apply.v tests/formal/apply_queue_reset.patch
	for task in proof reach; do \
	  MUTANT_RTL=$(abspath $(APPLY_QUEUE_DIR)) \
	    sby -f -d $(FORMAL_DIR)/apply_queue_$$task tests/formal/apply_queue_reset.sby $$task > $(FORMAL_DIR)/apply_queue_$$task.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/apply_queue_$$task.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/apply_queue_$$task/PASS || exit 1; \
	done

# With receive beats taken at any time after a reset, the same check must end
# in FAIL.
apply-queue-proof-fault:
	rm -rf $(APPLY_QUEUE_DIR)_fault
	mkdir -p $(APPLY_QUEUE_DIR)_fault
	cp rtl/sic_apply.v $(APPLY_QUEUE_DIR)_fault/
	patch -s $(APPLY_QUEUE_DIR)_fault/sic_apply.v tests/formal/apply_queue_reset.patch
	MUTANT_RTL=$(abspath $(APPLY_QUEUE_DIR))_fault \
	  sby -f -d $(FORMAL_DIR)/apply_queue_fault tests/formal/apply_queue_reset.sby fault > $(FORMAL_DIR)/apply_queue_fault.log 2>&1; \
	  status=$$?; grep -E 'failed assertion|DONE' $(FORMAL_DIR)/apply_queue_fault.log; \
	  test $$status = 2 && test -f $(FORMAL_DIR)/apply_queue_fault/FAIL

apply-interlock-proof:
	mkdir -p $(FORMAL_DIR)
	for task in interlock interlock_reach; do \
	  sby -f -d $(FORMAL_DIR)/apply_$$task tests/formal/apply_interlock.sby $$task > $(FORMAL_DIR)/apply_$$task.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/apply_$$task.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/apply_$$task/PASS || exit 1; \
	done

# An apply that ignores its queue and the interlock must end in FAIL.
APPLY_NO_QUEUE_DIR := $(FORMAL_DIR)/apply_no_queue_rtl

apply-interlock-proof-fault:
	rm -rf $(APPLY_NO_QUEUE_DIR)
	mkdir -p $(APPLY_NO_QUEUE_DIR)
	cp rtl/sic_apply.v $(APPLY_NO_QUEUE_DIR)/
	patch -s $(APPLY_NO_QUEUE_DIR)/sic_apply.v tests/formal/cbank_apply_fault.patch
	FAULT_RTL=$(abspath $(APPLY_NO_QUEUE_DIR)) \
	  sby -f -d $(FORMAL_DIR)/apply_interlock_fault tests/formal/apply_interlock.sby interlock_fault > $(FORMAL_DIR)/apply_interlock_fault.log 2>&1; \
	  status=$$?; grep -E 'failed assertion|DONE' $(FORMAL_DIR)/apply_interlock_fault.log; \
	  test $$status = 2 && test -f $(FORMAL_DIR)/apply_interlock_fault/FAIL

APPLY_MUTANT_DIR := $(FORMAL_DIR)/apply_mutant_rtl

apply-antenna-proof:
	rm -rf $(APPLY_MUTANT_DIR)
	mkdir -p $(APPLY_MUTANT_DIR)
	cp rtl/sic_apply.v $(APPLY_MUTANT_DIR)/
	patch -s $(APPLY_MUTANT_DIR)/sic_apply.v tests/formal/apply_antenna.patch
	for task in proof reach; do \
	  MUTANT_RTL=$(abspath $(APPLY_MUTANT_DIR)) \
	    sby -f -d $(FORMAL_DIR)/apply_antenna_$$task tests/formal/apply_antenna.sby $$task > $(FORMAL_DIR)/apply_antenna_$$task.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/apply_antenna_$$task.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/apply_antenna_$$task/PASS || exit 1; \
	done

# A copy that also clears bit 0 as the antenna steps on must end in FAIL.
APPLY_FAULT_DIR := $(FORMAL_DIR)/apply_fault_rtl

apply-antenna-proof-fault:
	rm -rf $(APPLY_FAULT_DIR)
	mkdir -p $(APPLY_FAULT_DIR)
	cp rtl/sic_apply.v $(APPLY_FAULT_DIR)/
	patch -s $(APPLY_FAULT_DIR)/sic_apply.v tests/formal/apply_antenna.patch
	patch -s $(APPLY_FAULT_DIR)/sic_apply.v tests/formal/apply_antenna_fault.patch
	FAULT_RTL=$(abspath $(APPLY_FAULT_DIR)) \
	  sby -f -d $(FORMAL_DIR)/apply_antenna_fault tests/formal/apply_antenna.sby fault > $(FORMAL_DIR)/apply_antenna_fault.log 2>&1; \
	  status=$$?; grep -E 'failed assertion|DONE' $(FORMAL_DIR)/apply_antenna_fault.log; \
	  test $$status = 2 && test -f $(FORMAL_DIR)/apply_antenna_fault/FAIL

STAGE_SNAPSHOT_DIR := $(FORMAL_DIR)/stage_snapshot_rtl

stage-snapshot-proof:
	rm -rf $(STAGE_SNAPSHOT_DIR)
	mkdir -p $(STAGE_SNAPSHOT_DIR)
	cp rtl/sic_stage.v $(STAGE_SNAPSHOT_DIR)/
	patch -s $(STAGE_SNAPSHOT_DIR)/sic_stage.v tests/formal/stage_snapshot.patch
	for task in proof reach; do \
	  MUTANT_RTL=$(abspath $(STAGE_SNAPSHOT_DIR)) \
	    sby -f -d $(FORMAL_DIR)/stage_snapshot_$$task tests/formal/stage_snapshot.sby $$task > $(FORMAL_DIR)/stage_snapshot_$$task.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/stage_snapshot_$$task.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/stage_snapshot_$$task/PASS || exit 1; \
	done

# Without the rule that DELTA changes only with a marker, the same check must
# end in FAIL.
stage-snapshot-proof-fault:
	rm -rf $(STAGE_SNAPSHOT_DIR)_fault
	mkdir -p $(STAGE_SNAPSHOT_DIR)_fault
	cp rtl/sic_stage.v $(STAGE_SNAPSHOT_DIR)_fault/
	patch -s $(STAGE_SNAPSHOT_DIR)_fault/sic_stage.v tests/formal/stage_snapshot.patch
	MUTANT_RTL=$(abspath $(STAGE_SNAPSHOT_DIR))_fault \
	  sby -f -d $(FORMAL_DIR)/stage_snapshot_fault tests/formal/stage_snapshot.sby fault > $(FORMAL_DIR)/stage_snapshot_fault.log 2>&1; \
	  status=$$?; grep -E 'failed assertion|DONE' $(FORMAL_DIR)/stage_snapshot_fault.log; \
	  test $$status = 2 && test -f $(FORMAL_DIR)/stage_snapshot_fault/FAIL

cbank-zero-proof:
	mkdir -p $(FORMAL_DIR)
	for task in zero zero_reach; do \
	  sby -f -d $(FORMAL_DIR)/cbank_$$task tests/formal/cbank_release.sby $$task > $(FORMAL_DIR)/cbank_$$task.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/cbank_$$task.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/cbank_$$task/PASS || exit 1; \
	done

# A bank whose zero flag misses the address the sweep stands at must end in FAIL.
CBANK_ZERO_FAULT_DIR := $(FORMAL_DIR)/cbank_zero_fault_rtl

cbank-zero-proof-fault:
	rm -rf $(CBANK_ZERO_FAULT_DIR)
	mkdir -p $(CBANK_ZERO_FAULT_DIR)
	cp rtl/sic_cbank.v $(CBANK_ZERO_FAULT_DIR)/
	patch -s $(CBANK_ZERO_FAULT_DIR)/sic_cbank.v tests/formal/cbank_zero_fault.patch
	FAULT_RTL=$(abspath $(CBANK_ZERO_FAULT_DIR)) \
	  sby -f -d $(FORMAL_DIR)/cbank_zero_fault tests/formal/cbank_release.sby zero_fault > $(FORMAL_DIR)/cbank_zero_fault.log 2>&1; \
	  status=$$?; grep -E 'failed assertion|DONE' $(FORMAL_DIR)/cbank_zero_fault.log; \
	  test $$status = 2 && test -f $(FORMAL_DIR)/cbank_zero_fault/FAIL

# The release and words proofs on the copy that writes back every release of
# slot 3 that is not discarded, as for mutant 94 of the binding draw.
CBANK_WRITEBACK_DIR := $(FORMAL_DIR)/cbank_writeback_rtl

cbank-writeback-proof:
	rm -rf $(CBANK_WRITEBACK_DIR)
	mkdir -p $(CBANK_WRITEBACK_DIR)
	cp rtl/sic_cbank.v $(CBANK_WRITEBACK_DIR)/
	patch -s $(CBANK_WRITEBACK_DIR)/sic_cbank.v tests/formal/cbank_seed3_16.patch
	for task in mutant mutant_words; do \
	  MUTANT_RTL=$(abspath $(CBANK_WRITEBACK_DIR)) \
	    sby -f -d $(FORMAL_DIR)/cbank_writeback_$$task tests/formal/cbank_release.sby $$task > $(FORMAL_DIR)/cbank_writeback_$$task.log 2>&1; \
	  status=$$?; tail -n 1 $(FORMAL_DIR)/cbank_writeback_$$task.log; \
	  test $$status = 0 && test -f $(FORMAL_DIR)/cbank_writeback_$$task/PASS || exit 1; \
	done
