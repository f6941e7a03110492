# Ulverston-CLE collision-bitmap lookup slice

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
CONFIG := signoff/cle_slice.toml
ABORT_CONFIG := signoff/cle_slice_abort.toml

include $(wildcard mk/*.mk)

.PHONY: help test signoff-function signoff-function-abort signoff-early checks signoff ci

help:
	@echo "make test              model report, issue-window unit bench, top-level bench, RTL scan-port bench"
	@echo "make signoff-function  signoff: lock, design, bench, coverage, mutants"
	@echo "make signoff-function-abort  the same five checks on the abort revision's patched sources"
	@echo "make global-place      synthesis, scan, floorplan and global placement (as far as CI runs)"
	@echo "make place             synthesis, scan, floorplan and placement"
	@echo "make check-placed      floorplan and scan targets on the placed design"
	@echo "make signoff-early     signoff --early on the placed design"
	@echo "make finish            the flow to the routed database, the timing ECO, fill and GDS"
	@echo "make views             hand-off views: GDS, LEF, Liberty and SPEF a corner, netlist, SDC"
	@echo "make checks            the project's own checks on the final netlist and database"
	@echo "make port-paths        the result port paths of the final database, stage by stage"
	@echo "make abort             the abort revision: the frame-abort ECO on the base's final database"
	@echo "make checks-abort      the abort revision's own checks: cells, clock leaf, scan, bench"
	@echo "make abort-picture     routed layout picture of the abort revision"
	@echo "make signoff           both revisions from a clean checkout to GDS, their own checks and signoff"
	@echo "make ci                what CI runs"

# TESTS
test: model-report test-window bench bench-rtl-scan

# SIGN-OFF
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# The abort revision's function checks run on the patched copy (make eco-design)
signoff-function-abort: eco-design
	$(SIGNOFF) run $(ABORT_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function-abort

signoff-early: early

# The own checks measure what the command does not: scan shift, four-state reset, Vt share,
# utilization, clock skew and insertion delay. Each runs even when another has failed.
OWN_CHECKS := check-scan check-xprop check-vt check-utilization check-clock

checks: finish
	@failed=""; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check XPROP_NETLIST=$(FLOW_RESULTS)/6_final.v || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Both revisions: the base to GDS, then the abort ECO on its final database. Every check and both
# sign-off runs go ahead when an earlier one fails, and the target fails if any did. The base's
# own checks and sign-off run beside the abort build, and the abort's own checks beside its
# sign-off; each side job writes its log under build/signoff, which is printed when it ends.
SIGNOFF_LOGS := build/signoff/logs

signoff: finish
	$(MAKE) --no-print-directory routed-picture
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	{ $(MAKE) --no-print-directory checks; checks=$$?; \
	  $(SIGNOFF) run $(CONFIG) -j 8 --out build/signoff/full; verdict=$$?; \
	  echo "$$checks $$verdict" > $(SIGNOFF_LOGS)/base.status; } > $(SIGNOFF_LOGS)/base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory abort; abort=$$?; \
	$(MAKE) --no-print-directory checks-abort > $(SIGNOFF_LOGS)/checks-abort.log 2>&1 & abort_checks_job=$$!; \
	$(SIGNOFF) run $(ABORT_CONFIG) -j 8 --out build/signoff/abort; abort_verdict=$$?; \
	wait $$abort_checks_job; abort_checks=$$?; \
	echo "== abort own checks ($(SIGNOFF_LOGS)/checks-abort.log)"; cat $(SIGNOFF_LOGS)/checks-abort.log; \
	wait $$base; \
	echo "== base own checks and signoff ($(SIGNOFF_LOGS)/base.log)"; cat $(SIGNOFF_LOGS)/base.log; \
	read checks verdict < $(SIGNOFF_LOGS)/base.status || { checks=1; verdict=1; }; \
	echo "base: own checks $$checks, signoff $$verdict; abort: ECO $$abort, own checks $$abort_checks, signoff $$abort_verdict"; \
	[ $$checks -eq 0 ] && [ $$verdict -eq 0 ] && [ $$abort -eq 0 ] && [ $$abort_checks -eq 0 ] && [ $$abort_verdict -eq 0 ]

ci:
	$(MAKE) --no-print-directory signoff-function signoff-function-abort test global-place
	$(MAKE) --no-print-directory check-placed signoff-early PLACEMENT=global-place
