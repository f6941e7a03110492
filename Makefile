# Ulverston-CLE collision-bitmap lookup slice

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
CONFIG := signoff/cle_slice.toml

include $(wildcard mk/*.mk)

.PHONY: help test signoff-function signoff-early signoff ci

help:
	@echo "make test              model report, issue-window unit bench, top-level bench"
	@echo "make signoff-function  signoff: lock, design, bench, coverage, mutants"
	@echo "make place             synthesis, scan, floorplan and placement"
	@echo "make check-placed      floorplan and scan targets on the placed design"
	@echo "make signoff-early     signoff --early on the placed design"
	@echo "make ci                what CI runs"

# TESTS
test: model-report test-window bench

# SIGN-OFF
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

signoff-early: early

ci: signoff-function test place check-placed signoff-early
