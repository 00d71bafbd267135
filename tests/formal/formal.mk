# Formal proofs, in SymbiYosys

FORMAL_DIR := $(BUILD)/formal

.PHONY: mutant-proof mutant-proof-fault reset-window-proof reset-window-proof-fault
.PHONY: reciprocal-reset-proof reciprocal-reset-proof-fault stage-count-proof stage-count-proof-fault
.PHONY: cbank-release-proof cbank-release-deep cbank-release-proof-fault

# Basis marker at the partitions (the equivalence of the top's mutant 26), then
# the reach check that keeps it from passing vacuously. A run passes only when
# SymbiYosys ends in PASS. The proofs of the partition's mutants run first.
mutant-proof: reciprocal-reset-proof stage-count-proof cbank-release-proof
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
