# KOLGUYEV-SIC build
#
# make test          reference model checks and the testbench on the RTL
# make ci            what CI runs
# make signoff       every level from a clean checkout to GDS, then sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := test
BUILD ?= build

-include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/sic_column.mk
-include flow/sic_top.mk
-include tests/unit/unit.mk

.PHONY: test ci signoff signoff-column signoff-top own-checks

test: model-test unit bench

ci:
	.ci/run

# Sign-off: every level to GDS, then the sign-off command on each level (the
# partition first, since the top reads its run) and the project's own checks.
# Each level's report lands in build/signoff/NAME/.
signoff: signoff-column signoff-top own-checks

signoff-column: column-gds column-views
	signoff run signoff/sic_column.toml

signoff-top: signoff-column top-gds
	signoff run signoff/sic_top.toml

own-checks: xcheck column-scan-sim top-scan-sim check-floorplan-column check-channels \
            slvt-column slvt-top top-flat-timing
