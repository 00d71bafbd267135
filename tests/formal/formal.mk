# Formal proofs, in SymbiYosys

FORMAL_DIR := $(BUILD)/formal

.PHONY: mutant-proof mutant-proof-fault reset-window-proof reset-window-proof-fault

# Basis marker at the partitions (the equivalence of mutant 26), then the
# reach check that keeps it from passing vacuously. A run passes only when
# SymbiYosys ends in PASS.
mutant-proof:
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
