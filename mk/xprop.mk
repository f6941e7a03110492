# FOUR-STATE RESET CHECK
# Icarus runs on a netlist, because it cannot read the RTL. The final netlist is checked with
# make check-xprop XPROP_NETLIST=build/flow/results/asap7/cle_slice/base/6_final.v
XPROP_DIR := build/xprop
XPROP_NETLIST ?= build/flow/results/asap7/cle_slice/base/1_2_yosys.v
XPROP_BENCH := tests/xprop/cle_slice_xprop_tb.sv tests/xprop/fakeram7_256x256.v
XPROP_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
XPROP_KIT_FILES := $(addprefix $(XPROP_KIT)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
XPROP_CELLS := $(XPROP_DIR)/cells.v
XPROP_BAD_FLOP := u_readout.result_valid
XPROP_BAD_OUTPUT := result_valid

.PHONY: check-xprop check-xprop-bad xprop-placed-netlist

# The kit models only the regular-Vt names, so every file is renamed once for each flavor in use.
# Flop outputs get 10 ps, so that a flop behind a clock gate still takes the old value of a flop
# on clk at the same edge. The UDP definitions are guarded in the kit files, so the copies share them.
$(XPROP_CELLS): $(XPROP_KIT_FILES)
	mkdir -p $(@D)
	for flavor in L SL; do \
	  for file in $(XPROP_KIT_FILES); do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" \
	        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' $$file; \
	  done; \
	done > $@

# $(1) netlist, $(2) run folder; the simulation's exit status goes to $(2)/status
define xprop_run
	mkdir -p $(2)
	iverilog -g2012 -gno-specify -s cle_slice_xprop_tb -o $(2)/sim.vvp \
	    $(XPROP_BENCH) $(1) $(XPROP_CELLS) > $(2)/compile.log 2>&1 \
	    || { grep -v 'sorry: ifnone' $(2)/compile.log | tail -20; echo "XPROP FAIL: $(1) does not compile"; exit 1; }
	@start=$${EPOCHREALTIME}; \
	vvp -n $(2)/sim.vvp +netlist=$(1) > $(2)/sim.log 2>&1; echo $$? > $(2)/status; \
	grep '^XPROP' $(2)/sim.log; \
	awk "BEGIN { printf \"simulation %.1f s, exit status %d\n\", $${EPOCHREALTIME} - $$start, $$(cat $(2)/status) }"
endef

check-xprop: $(XPROP_CELLS)
	@test -s $(XPROP_NETLIST) || { echo "XPROP FAIL: no netlist $(XPROP_NETLIST)"; exit 1; }
	$(call xprop_run,$(XPROP_NETLIST),$(XPROP_DIR)/run)
	@grep '^XPROP' $(XPROP_DIR)/run/sim.log | tail -1 | grep -q '^XPROP PASS' && [ "$$(cat $(XPROP_DIR)/run/status)" = 0 ]

# A copy in which the result_valid flop holds its power-up value must fail on result_valid.
check-xprop-bad: $(XPROP_CELLS)
	@test -s $(XPROP_NETLIST) || { echo "XPROP FAIL: no netlist $(XPROP_NETLIST)"; exit 1; }
	mkdir -p $(XPROP_DIR)/bad
	python3 tests/xprop/unreset_flop.py $(XPROP_NETLIST) '$(XPROP_BAD_FLOP)' $(XPROP_DIR)/bad/netlist.v
	$(call xprop_run,$(XPROP_DIR)/bad/netlist.v,$(XPROP_DIR)/bad)
	@if grep -q '^XPROP FAIL' $(XPROP_DIR)/bad/sim.log && [ "$$(cat $(XPROP_DIR)/bad/status)" != 0 ] \
	    && grep -q '^XPROP unknown $(XPROP_BAD_OUTPUT) ' $(XPROP_DIR)/bad/sim.log; then \
	  echo "check-xprop-bad: the check failed on $(XPROP_BAD_OUTPUT) as expected"; \
	else \
	  echo "check-xprop-bad: the check did not catch the unreset $(XPROP_BAD_FLOP) flop"; exit 1; \
	fi

# Netlist of a placed database, for a run while synthesis is being rebuilt
XPROP_ODB ?= build/flow/results/asap7/cle_slice/base/3_place.odb

xprop-placed-netlist:
	mkdir -p $(XPROP_DIR)
	XPROP_ODB=$(XPROP_ODB) XPROP_VERILOG=$(XPROP_DIR)/placed.v \
	    openroad -no_splash -threads 1 -exit tests/xprop/write_netlist.tcl > $(XPROP_DIR)/write_netlist.log 2>&1
