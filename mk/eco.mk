# FRAME ABORT SOURCES
# The abort revision is the base with eco/*.patch applied, in name order, to a copy under
# build/eco/src. The copy has its own Makefile and mk/, so make -C build/eco/src bench,
# model-report or test-window run there on the patched sources.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMP := $(ECO_DIR)/src.sha256
ECO_COPIED := Makefile design.json rtl tb model tests mk
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-model-report

# The copy is made again only when the sums of its sources and patches differ from the stamp.
# Patches apply without fuzz, so a base edit beside a hunk fails here rather than landing elsewhere.
eco-source:
	@mkdir -p $(ECO_DIR)
	@sums=$$(find $(ECO_COPIED) $(ECO_PATCHES) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' ! -path mk/eco.mk -print0 \
	    | LC_ALL=C sort -z | xargs -0 sha256sum); \
	if [ -d $(ECO_SRC) ] && [ "$$sums" = "$$(cat $(ECO_STAMP) 2>/dev/null)" ]; then \
	    echo "$(ECO_SRC) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_SRC) $(ECO_SRC).new $(ECO_STAMP); \
	mkdir -p $(ECO_SRC).new; \
	rsync -a --exclude __pycache__ --exclude '*.pyc' --exclude mk/eco.mk $(ECO_COPIED) $(ECO_SRC).new/; \
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch --forward --batch --fuzz=0 < $$patch \
	        || { echo "$$patch does not apply"; rm -rf $(ECO_SRC).new; exit 1; }; \
	done; \
	mv $(ECO_SRC).new $(ECO_SRC); \
	echo "$$sums" > $(ECO_STAMP)

eco-model-report: eco-source
	$(MAKE) --no-print-directory -C $(ECO_SRC) model-report

# ABORT REVISION SYNTHESIS
# The patched RTL goes through the base's synthesis settings into the abort variant, whose
# 1_2_yosys.v is the reference for equivalence. A stage runs again only when the sums of its
# inputs differ from the stamp beside its result.
SYNTH_RESULTS_ABORT = $(FLOW_WORK)/results/asap7/cle_slice/abort
ABORT_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ECO_SRC)/design.json))
ABORT_SYNTH_STAMP = $(SYNTH_RESULTS_ABORT)/1_2_yosys.sha256

.PHONY: eco-synth eco-design abort

eco-synth: eco-source
	@sums=$$(sha256sum $(ABORT_RTL) flow/config.mk flow/cle_slice.sdc mk/flow.mk; echo "$(FLOW_DONT_USE)"); \
	if [ -f $(SYNTH_RESULTS_ABORT)/1_2_yosys.v ] && [ "$$sums" = "$$(cat $(ABORT_SYNTH_STAMP) 2>/dev/null)" ]; then \
	    echo "abort/1_2_yosys.v is up to date"; exit 0; \
	fi; \
	rm -f $(SYNTH_RESULTS_ABORT)/1_* $(SYNTH_RESULTS_ABORT)/clock_period.txt $(ABORT_SYNTH_STAMP); \
	$(ORFS) synth FLOW_VARIANT=abort NUM_CORES=4 VERILOG_FILES="$(abspath $(ABORT_RTL))" \
	    && echo "$$sums" > $(ABORT_SYNTH_STAMP)

# signoff reads the paths of a design JSON from the project root, so the copy's own design.json
# would name the base RTL. This one names the patched files where the copy has them.
$(ECO_DIR)/design.json: eco-source
	@python3 -c 'import json, os, sys; \
	design = json.load(open(sys.argv[1])); src = sys.argv[2]; \
	moved = lambda path: os.path.join(src, path) if os.path.isfile(os.path.join(src, path)) else path; \
	design["files"] = [moved(path) for path in design["files"]]; \
	design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]; \
	design["model"] = moved(design["model"]); \
	text = json.dumps(design, indent=2) + "\n"; \
	old = open(sys.argv[3]).read() if os.path.isfile(sys.argv[3]) else ""; \
	text != old and open(sys.argv[3], "w").write(text)' $(ECO_SRC)/design.json $(ECO_SRC) $@

eco-design: $(ECO_DIR)/design.json

# FRAME ABORT ECO
# flow/abort_eco.tcl edits the base variant's final database and writes it as DEF with its global
# routes; flow/abort_route.tcl routes it with every clock net held, flow/abort_hold.py puts the
# clock nets' own wires back, and flow/abort_fill.tcl writes 6_1_fill.odb of the abort variant,
# which the stock finish takes to 6_final.odb and GDS.
ABORT_VARIANT ?= abort
ABORT_BASE ?= base
ABORT_RESULTS = $(FLOW_WORK)/results/asap7/cle_slice/$(ABORT_VARIANT)
BASE_FINAL = $(FLOW_WORK)/results/asap7/cle_slice/$(ABORT_BASE)/6_final
ABORT_STAMP = $(ABORT_RESULTS)/6_1_fill.sha256
ABORT_FINISH_STAMP = $(ABORT_RESULTS)/6_final.sha256

abort: eco-synth eco-design
	@test -f $(BASE_FINAL).odb || { echo "no base database at $(BASE_FINAL).odb"; exit 1; }
	@sums=$$(sha256sum flow/abort_eco.tcl flow/abort_route.tcl flow/abort_fill.tcl flow/abort_hold.py flow/spef_without.py \
	    flow/route_eco.tcl flow/groute_setup.tcl flow/config.mk $(BASE_FINAL).odb $(BASE_FINAL).sdc $(BASE_FINAL).spef $(ABORT_SYNTH_STAMP)); \
	if [ -f $(ABORT_RESULTS)/6_1_fill.odb ] && [ "$$sums" = "$$(cat $(ABORT_STAMP) 2>/dev/null)" ]; then \
	    echo "$(ABORT_VARIANT)/6_1_fill.odb is up to date"; \
	else \
	    rm -f $(ABORT_RESULTS)/6_* $(ABORT_STAMP) $(ABORT_FINISH_STAMP); \
	    rm -f $(ABORT_RESULTS)/abort_*.def $(ABORT_RESULTS)/abort_unrouted.guide; \
	    $(ORFS) run FLOW_VARIANT=$(ABORT_VARIANT) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/abort_eco.tcl \
	        RUN_LOG_NAME_STEM=6_0_abort_eco ABORT_START=$(BASE_FINAL).odb ABORT_SYNTH=$(SYNTH_RESULTS_ABORT)/1_2_yosys.v \
	    && $(ORFS) run FLOW_VARIANT=$(ABORT_VARIANT) NUM_CORES=$(ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/abort_route.tcl \
	        RUN_LOG_NAME_STEM=6_0_abort_route \
	    && python3 flow/abort_hold.py splice $(ABORT_RESULTS)/abort_pretap.def $(ABORT_RESULTS)/abort_routed.def \
	        $(ABORT_RESULTS)/abort_held.txt $(ABORT_RESULTS)/abort_taps.txt $(ABORT_RESULTS)/abort_spliced.def \
	    && $(ORFS) run FLOW_VARIANT=$(ABORT_VARIANT) NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/flow/abort_fill.tcl \
	        RUN_LOG_NAME_STEM=6_0_abort_fill \
	        && test -f $(ABORT_RESULTS)/6_1_fill.odb && echo "$$sums" > $(ABORT_STAMP); \
	fi
	@sums=$$(sha256sum $(ABORT_RESULTS)/6_1_fill.odb $(ABORT_RESULTS)/6_1_fill.sdc $(FINISH_SCRIPTS)); \
	if [ -f $(ABORT_RESULTS)/6_final.gds ] && [ "$$sums" = "$$(cat $(ABORT_FINISH_STAMP) 2>/dev/null)" ]; then \
	    echo "$(ABORT_VARIANT)/6_final.gds is up to date"; exit 0; \
	fi; \
	rm -f $(ABORT_FINISH_STAMP); \
	$(ORFS) do-6_report do-gds FLOW_VARIANT=$(ABORT_VARIANT) \
	    && cp $(ABORT_RESULTS)/6_1_fill.sdc $(ABORT_RESULTS)/6_final.sdc \
	    && echo "$$sums" > $(ABORT_FINISH_STAMP)

# Routed layout picture of the abort revision (runs/abort_routed.png is made by this target)
.PHONY: abort-picture
abort-picture: abort
	$(PYTHON_EXE) flow/wire_picture.py $(ABORT_RESULTS)/6_final.gds $(ABORT_RESULTS)/routed.png

# TRIAL BEFORE THE ROUTED BASE
# The ECO runs on an earlier base database (its global route unless ABORT_TRIAL_START names
# another) in a scratch variant and stops after the legal placement and the cell counts. It routes
# nothing and writes abort_placed.odb and abort_placed.v there.
ABORT_TRIAL_VARIANT ?= abort_dry
ABORT_TRIAL_START ?= $(FLOW_WORK)/results/asap7/cle_slice/$(ABORT_BASE)/5_1_grt.odb
ABORT_TRIAL_RESULTS = $(FLOW_WORK)/results/asap7/cle_slice/$(ABORT_TRIAL_VARIANT)

.PHONY: abort-trial

abort-trial: eco-synth
	@test "$(ABORT_TRIAL_VARIANT)" != "$(ABORT_VARIANT)" && test "$(ABORT_TRIAL_VARIANT)" != "$(ABORT_BASE)" \
	    || { echo "a trial writes neither into $(ABORT_VARIANT) nor into $(ABORT_BASE)"; exit 1; }
	@test -f $(ABORT_TRIAL_START) || { echo "no start database at $(ABORT_TRIAL_START)"; exit 1; }
	@rm -f $(ABORT_TRIAL_RESULTS)/abort_placed.*
	$(ORFS) run FLOW_VARIANT=$(ABORT_TRIAL_VARIANT) NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/flow/abort_eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_abort_eco ABORT_START=$(abspath $(ABORT_TRIAL_START)) ABORT_ROUTE=0 \
	    ABORT_SYNTH=$(SYNTH_RESULTS_ABORT)/1_2_yosys.v
	@test -f $(ABORT_TRIAL_RESULTS)/abort_placed.odb

# OWN CHECKS OF THE ABORT REVISION
# They judge the abort variant's final database against the base's. On a trial, give
# ABORT_CHECK_START, ABORT_CHECK_DB and ABORT_NETLIST.
ABORT_CHECK_START ?= $(BASE_FINAL).odb
ABORT_CHECK_DB ?= $(ABORT_RESULTS)/6_final.odb
ABORT_NETLIST ?= $(ABORT_RESULTS)/6_final.v
ABORT_CHECK_NAME = $(notdir $(patsubst %/,%,$(dir $(ABORT_CHECK_DB))))_$(basename $(notdir $(ABORT_CHECK_DB)))
ABORT_CHECK_ENVIRONMENT = ABORT_CHECK_START=$(ABORT_CHECK_START) ABORT_CHECK_DB=$(ABORT_CHECK_DB)
ABORT_CHECKS := check-abort-cells check-abort-leaf check-abort-scan

# measure.mk is read after this file and sets the same folder, which the rules below name
MEASURE_DIR ?= build/measure

.PHONY: checks-abort $(ABORT_CHECKS) check-abort-cells-bad check-abort-leaf-bad check-abort-wire-bad check-abort-scan-bad

checks-abort:
	@failed=""; for check in $(ABORT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "abort checks failed:$$failed"; exit 1; fi; \
	echo "abort checks passed"

# At most 250 cells added, moved or resized, fill left out
check-abort-cells: | $(MEASURE_DIR)
	@$(call measure,abort_cells.tcl,$(ABORT_CHECK_NAME).abort_cells.log,$(ABORT_CHECK_ENVIRONMENT))

# Every new flop on a leaf net of the start's tree; the tree, its clock wires and the macros unchanged
check-abort-leaf: | $(MEASURE_DIR)
	@$(call measure,abort_leaf.tcl,$(ABORT_CHECK_NAME).abort_leaf.log,$(ABORT_CHECK_ENVIRONMENT))

check-abort-scan:
	@$(SCAN_TOOL) check $(ABORT_NETLIST) $(SCAN_DIR)/$(ABORT_CHECK_NAME)/check

# SEEN TO FAIL
# Each target gives its check a faulty copy of its input and expects it to fail for that fault.
define ABORT_CELLS_FAULT
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]

# 251 placed standard cells move one site to the east
set step [[[lindex [$block getRows] 0] getSite] getWidth]
set count 0
foreach inst [$block getInsts] {
    if {$count < 251 && [[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $step}] $y
        incr count
    }
}
write_db $::env(MEASURE_FAULT_DB)
endef

define ABORT_LEAF_FAULT
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]

# A clock buffer between the leaf and the first abort_clear flop
set flop [$block findInst {u_ingest.abort_clear\[0\]$_SDFF_PN0_}]
if {$flop eq "NULL"} {
    error "no abort_clear flop"
}
set clock_pin [$flop findITerm CLK]
set leaf [$clock_pin getNet]
$clock_pin disconnect
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] abort_leaf_fault_buffer]
$buffer setLocation {*}[$flop getLocation]
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $leaf
set net [odb::dbNet_create $block abort_leaf_fault_net]
[$buffer findITerm Y] connect $net
$clock_pin connect $net
write_db $::env(MEASURE_FAULT_DB)
endef

define ABORT_WIRE_FAULT
read_db $::env(MEASURE_DB)
set block [ord::get_db_block]

# The first routed clock net loses its wires, as a router retry that cleared it would leave it
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        puts "cleared the wires of [$net getName]"
        odb::dbWire_destroy [$net getWire]
        break
    }
}
write_db $::env(MEASURE_FAULT_DB)
endef

$(MEASURE_DIR)/abort_%_fault.tcl: mk/eco.mk | $(MEASURE_DIR)
	$(file >$@,$(value ABORT_$(shell echo $* | tr a-z A-Z)_FAULT))

check-abort-cells-bad: MEASURE_DB = $(ABORT_CHECK_DB)
check-abort-cells-bad: $(MEASURE_DIR)/abort_cells_fault.tcl
	@$(call plant,abort_cells)
	@$(call expect_failure,abort_cells.tcl,abort_cells_fault.abort_cells.log,ABORT_CHECK_START=$(ABORT_CHECK_START) ABORT_CHECK_DB=$(MEASURE_DIR)/abort_cells_fault.odb,abort_cells: )

check-abort-leaf-bad: MEASURE_DB = $(ABORT_CHECK_DB)
check-abort-leaf-bad: $(MEASURE_DIR)/abort_leaf_fault.tcl
	@$(call plant,abort_leaf)
	@$(call expect_failure,abort_leaf.tcl,abort_leaf_fault.abort_leaf.log,ABORT_CHECK_START=$(ABORT_CHECK_START) ABORT_CHECK_DB=$(MEASURE_DIR)/abort_leaf_fault.odb,abort_leaf: )
	@grep -q "abort_leaf_fault_buffer" $(MEASURE_DIR)/abort_leaf_fault.abort_leaf.log || { echo "the new clock buffer is not reported"; exit 1; }

check-abort-wire-bad: MEASURE_DB = $(ABORT_CHECK_DB)
check-abort-wire-bad: $(MEASURE_DIR)/abort_wire_fault.tcl
	@$(call plant,abort_wire)
	@net=$$(sed -n 's/^cleared the wires of //p' $(MEASURE_DIR)/abort_wire_fault.log); \
	test -n "$$net" || { echo "no clock net was cleared"; exit 1; }; \
	echo "cleared the wires of $$net"; \
	$(call expect_failure,abort_leaf.tcl,abort_wire_fault.abort_leaf.log,ABORT_CHECK_START=$(ABORT_CHECK_START) ABORT_CHECK_DB=$(MEASURE_DIR)/abort_wire_fault.odb,abort_leaf: ); \
	grep -q -F "clock net $$(echo $$net | tr -d '\\') has" $(MEASURE_DIR)/abort_wire_fault.abort_leaf.log || { echo "the cleared net is not reported"; exit 1; }

# A chain cut in the abort netlist
check-abort-scan-bad:
	@$(MAKE) --no-print-directory scan-bad-cut SCAN_NETLIST=$(ABORT_NETLIST) SCAN_DIR=$(SCAN_DIR)/$(ABORT_CHECK_NAME)
