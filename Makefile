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

.PHONY: test ci signoff

test: model-test unit bench

ci:
	.ci/run
