# KOLGUYEV-SIC build
#
# make test          reference model checks, the testbench on the RTL, proofs
# make ci            what CI runs
# make signoff       both levels, both ECO revisions, the speed grade and the
#                    four-tap derivative to GDS, sign-off and own checks
# make release       the release bars on every sign-off configuration
# make handoff       views of the three revisions, the speed grade and the
#                    four-tap derivative

SHELL := /bin/bash
.DEFAULT_GOAL := test
BUILD ?= build

-include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/sic_column.mk
-include flow/sic_top.mk
-include flow/sic_top_eco.mk
-include flow/sic_top_eco_checks.mk
-include flow/sic_top_eco2_rtl.mk
-include flow/sic_top_eco2.mk
-include flow/handoff.mk
-include flow/speed_grade.mk
-include flow/four_tap.mk
-include flow/four_tap_top.mk
-include tests/four_tap/four_tap.mk
-include tests/contract/contract.mk
-include flow/four_tap_handoff.mk
-include scripts/checks.mk
-include tests/unit/unit.mk
-include tests/formal/formal.mk

.PHONY: test ci signoff signoff-column signoff-top signoff-eco signoff-eco2 own-checks own-checks-base own-checks-eco own-checks-eco2 release

test: model-test unit bench contract-bench eco2-bench eco2-contract-bench mutant-proof reset-window-proof

ci:
	.ci/run

# Sign-off: both levels and both ECO revisions to GDS, then the sign-off
# command on each (the partition first, since the top reads its run) and
# the project's own checks, then the same for the speed grade
# (flow/speed_grade.mk) and the four-tap derivative (flow/four_tap.mk). Each report lands in build/signoff/NAME/.
# SIGNOFF_FLAGS takes --record after a change that moves the recorded
# figures.
SIGNOFF_FLAGS ?=
SIGNOFF_CONFIGS := sic_column sic_top sic_top_eco sic_top_eco2 sic_column_hs sic_top_hs sic_column_t4 sic_top_t4

signoff: signoff-column signoff-top signoff-eco signoff-eco2 own-checks signoff-hs signoff-t4

signoff-column: column-gds column-views
	signoff run signoff/sic_column.toml $(SIGNOFF_FLAGS)

signoff-top: signoff-column top-gds
	signoff run signoff/sic_top.toml $(SIGNOFF_FLAGS)

signoff-eco: signoff-top eco-before eco-route eco-gds
	signoff run signoff/sic_top_eco.toml $(SIGNOFF_FLAGS)

signoff-eco2: signoff-eco eco2-src eco2-synth eco2-route eco2-gds
	signoff run signoff/sic_top_eco2.toml $(SIGNOFF_FLAGS)

own-checks: own-checks-base own-checks-eco own-checks-eco2

own-checks-base: xcheck mutant-proof reset-window-proof column-scan-sim column-sram-clock column-equiv-routed check-floorplan-column-final \
                 slvt-column top-equiv-routed top-scan-sim check-channels slvt-top top-flat-timing cell-breakdown pin-budgets

own-checks-eco: eco-share eco-equiv eco-scan-sim slvt-eco eco-flat-timing

own-checks-eco2: eco2-bench eco2-share eco2-equiv eco2-scan-sim slvt-eco2 eco2-flat-timing

# Release: the release bars on every configuration, after make signoff
release:
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --release || status=1; \
	done; exit $$status
