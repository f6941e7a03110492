# Physical flow: ORFS driven from the repository root, outputs under build/flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/cle_slice/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/cle_slice/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/cle_slice/$(FLOW_VARIANT)
SYNTH_NETLIST := $(FLOW_RESULTS)/1_2_yosys.v
VERILOG_SOURCES := design.json $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOORPLAN_ODB := $(FLOW_RESULTS)/2_floorplan.odb
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
GLOBAL_PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin, and the
# clock gate instantiated by cle_clock_gate (ICGx2) must stay usable. After the first round of
# run r09 the router's markers sat on 879 of the 894 OA33 cells and on 1,998 of the 3,574 OA222
# cells, whose pins are hard to reach, so synthesis does without them (run r10a).
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_* ICG*DC_* DFFHQx4_* OA33x* OA222x*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=8 \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(FLOW_ARGS)

# ORFS tracks its own inputs only: a stage whose hook scripts changed is removed, so it runs again.
# flow/config.mk holds every stage's settings and is not among them, so a change to a floorplan
# or placement setting needs make clean-floorplan first.
FLOORPLAN_SCRIPTS := flow/cle_slice.sdc flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl \
	flow/macros.tcl flow/power_grid.tcl
PLACE_SCRIPTS := flow/scatter_array.tcl flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/placement_gates.tcl \
	flow/detail_place.tcl flow/repair_design.tcl flow/wire_rc.tcl
CTS_SCRIPTS := flow/floorplan.tcl flow/clock_tree.tcl flow/clock.tcl flow/wire_rc.tcl
GRT_SCRIPTS := flow/global_route.tcl flow/groute_setup.tcl flow/repair_design.tcl flow/wire_rc.tcl
FINISH_SCRIPTS := flow/final_report.tcl
define drop_if_stale
	@if [ -f $(2) ] && [ -n "$$(find $(1) -newer $(2))" ]; then \
		echo "$(notdir $(2)) is older than its scripts"; rm -f $(2); fi
endef

.PHONY: clean-floorplan synth-sdc synth floorplan global-place place cts grt route eco eco-parasitics finish groute check-placed early flow-elapsed picture routed-picture power-sources

# Yosys reads only the clock period from the SDC. An SDC edit that keeps the period renews the
# SDC copy and the stages after Yosys, without running Yosys again.
synth-sdc:
	@if [ -f $(SYNTH_NETLIST) ] && [ "$$(cat $(FLOW_RESULTS)/clock_period.txt 2>/dev/null)" = "$$(sed -n 's/^export ABC_CLOCK_PERIOD_IN_PS = //p' flow/config.mk)" ] \
	    && ! cmp -s flow/cle_slice.sdc $(FLOW_RESULTS)/1_2_yosys.sdc \
	    && [ -z "$$(find $(VERILOG_SOURCES) -newer $(SYNTH_NETLIST))" ]; then \
		echo "SDC changed, clock period kept: Yosys output reused"; \
		touch $(FLOW_RESULTS)/clock_period.txt; \
		touch $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil; \
		touch $(SYNTH_NETLIST); \
		cp flow/cle_slice.sdc $(FLOW_RESULTS)/1_2_yosys.sdc; \
	fi

synth: synth-sdc
	$(ORFS) synth

floorplan: synth-sdc
	$(call drop_if_stale,$(FLOORPLAN_SCRIPTS),$(FLOW_RESULTS)/2_1_floorplan.odb)
	$(ORFS) floorplan

# CI stops after global placement, whose hook runs the placement gates
global-place: floorplan
	$(call drop_if_stale,$(PLACE_SCRIPTS),$(GLOBAL_PLACED_ODB))
	$(ORFS) $(GLOBAL_PLACED_ODB)

place: floorplan
	$(call drop_if_stale,$(PLACE_SCRIPTS),$(GLOBAL_PLACED_ODB))
	$(ORFS) place

cts: place
	$(call drop_if_stale,$(CTS_SCRIPTS),$(FLOW_RESULTS)/4_1_cts.odb)
	$(ORFS) cts

# The global route is the project's own stage. ORFS takes its 5_1_grt.odb as up to date.
grt: cts
	@if [ ! -f $(FLOW_RESULTS)/5_1_grt.odb ] || [ -n "$$(find $(GRT_SCRIPTS) $(FLOW_RESULTS)/4_cts.odb -newer $(FLOW_RESULTS)/5_1_grt.odb)" ]; then \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt && \
		test -f $(FLOW_RESULTS)/5_1_grt.odb; \
	fi

# The detailed router runs on ROUTE_CORES threads, which leaves the other cores to sign-off and
# side runs beside it. Its results repeat at a fixed thread count. The base's router and the timing
# ECO run alone, so they take BASE_ROUTE_CORES. The router holds a whole batch of tiles whatever
# its thread count, so each thread adds only about 0.2 GB to its 30 GB (run r11).
ROUTE_CORES ?= 7
BASE_ROUTE_CORES ?= 14
route: grt
	$(ORFS) route NUM_CORES=$(BASE_ROUTE_CORES)

# The timing ECO reads the routed database before fill (5_3_fillcell.odb) with the router's marker
# report, and writes 5_4_eco.odb. Its second pass reads that, mends what the first pass's route
# left, and writes 5_5_eco.odb, which replaces 5_route.odb for the finish. It is up to date while
# that copy stands and its inputs are older. A pass that fails after writing, for one with more
# router violations than its start, leaves its database behind without the copy.
ECO_SCRIPTS := flow/eco.tcl flow/route_eco.tcl flow/groute_setup.tcl flow/repair_design.tcl flow/wire_rc.tcl flow/cle_slice.sdc
eco: route
	@if [ -f $(FLOW_RESULTS)/5_5_eco.odb ] && cmp -s $(FLOW_RESULTS)/5_5_eco.odb $(FLOW_RESULTS)/5_route.odb \
	    && [ -z "$$(find $(ECO_SCRIPTS) $(FLOW_RESULTS)/5_3_fillcell.odb -newer $(FLOW_RESULTS)/5_5_eco.odb)" ]; then \
		echo "5_5_eco.odb is up to date"; \
	else \
		rm -f $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_4_eco.sdc $(FLOW_RESULTS)/5_5_eco.odb $(FLOW_RESULTS)/5_5_eco.sdc; \
		$(ORFS) run NUM_CORES=$(BASE_ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_PASS=1 && \
		$(ORFS) run NUM_CORES=$(BASE_ROUTE_CORES) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco ECO_PASS=2 && \
		cp $(FLOW_RESULTS)/5_5_eco.odb $(FLOW_RESULTS)/5_route.odb && \
		cp $(FLOW_RESULTS)/5_5_eco.sdc $(FLOW_RESULTS)/5_route.sdc; \
	fi

# The finish reads the ECO's database (run e02). RUN_ECO=0 takes the router's own database instead,
# and a 5_route.odb that an earlier ECO left is then replaced by it.
RUN_ECO ?= 1
finish: $(if $(filter 1,$(RUN_ECO)),eco,route)
	$(if $(filter 1,$(RUN_ECO)),,@if ! cmp -s $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb; then \
		echo "5_route.odb taken again from 5_3_fillcell.odb, without the ECO"; \
		cp $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_route.odb && \
		cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/5_route.sdc; \
	fi)
	$(call drop_if_stale,$(FINISH_SCRIPTS),$(FLOW_WORK)/logs/asap7/cle_slice/$(FLOW_VARIANT)/6_report.log)
	$(ORFS) finish

# Estimated, global-route and extracted parasitics of the timing ECO's nets, at the slow corner
eco-parasitics:
	$(ORFS) run NUM_CORES=2 CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/eco_parasitics.tcl RUN_LOG_NAME_STEM=eco_parasitics
	$(ORFS) run NUM_CORES=2 CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/eco_parasitics.tcl RUN_LOG_NAME_STEM=eco_parasitics_before \
	    ECO_PARASITICS_BEFORE=1
	python3 scripts/eco_parasitics_summary.py $(FLOW_REPORTS)/eco_parasitics.tsv $(FLOW_LOGS)/eco_parasitics.log \
	    $(FLOW_REPORTS)/eco_parasitics_before.tsv > $(FLOW_REPORTS)/eco_parasitics.txt && cat $(FLOW_REPORTS)/eco_parasitics.txt

# Global route once on the placed design, in a scratch folder, for congestion only
groute: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/groute.tcl RUN_LOG_NAME_STEM=groute_scratch

# The placement checks read the legal placement, or with PLACEMENT=global-place (CI) the global one
PLACEMENT ?= place
CHECKED_ODB = $(if $(filter global-place,$(PLACEMENT)),$(GLOBAL_PLACED_ODB),$(PLACED_ODB))

check-placed: $(PLACEMENT)
	CHECK_PLACED_DB=$(CHECKED_ODB) CHECK_PLACED_LEGAL=$(if $(filter global-place,$(PLACEMENT)),0,1) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

early: $(PLACEMENT)
	$(SIGNOFF) run signoff/cle_slice.toml --early $(CHECKED_ODB) --out build/signoff_early

flow-elapsed:
	$(ORFS) elapsed

# Placed layout picture, coloured by unit (runs/placed.png is made by this target)
picture: place
	PICTURE_ODB=$(PLACED_ODB) PICTURE_DEF=$(FLOW_RESULTS)/3_place.def openroad -no_splash -exit flow/write_def.tcl
	$(PYTHON_EXE) flow/layout_picture.py $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/placed.png

# Routed layout picture, the wires of M2 to M7 from the GDS (runs/routed.png is made by this target)
routed-picture: finish
	$(PYTHON_EXE) flow/wire_picture.py $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/routed.png

# IR-drop feed points under the bump sites (signoff/cle_slice.power.toml is made by this target)
power-sources: floorplan
	BUMP_ODB=$(FLOORPLAN_ODB) BUMP_TOML=signoff/cle_slice.power.toml openroad -no_splash -exit flow/bump_sources.tcl

# After a change to a floorplan or placement setting in flow/config.mk
clean-floorplan:
	$(ORFS) clean_floorplan clean_place
