# TOP-LEVEL BENCH
BENCH_DIR := build/bench
BENCH_EXE := $(BENCH_DIR)/obj/Vcle_slice_tb
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCES := tb/models/fakeram7_256x256.sv $(BENCH_RTL) tb/cle_slice_tb.sv

# The RTL instantiates the low-Vt clock gate, which the kit models only under its regular-Vt name.
BENCH_KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_CELLS := $(BENCH_DIR)/asap7_seq_lvt.v

.PHONY: bench bench-build

$(BENCH_CELLS): $(BENCH_KIT_CELLS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(BENCH_EXE): $(BENCH_SOURCES) $(BENCH_CELLS)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
	    --top-module cle_slice_tb -Mdir $(BENCH_DIR)/obj -o Vcle_slice_tb \
	    $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || (tail -30 $(BENCH_DIR)/build.log; exit 1)

bench-build: $(BENCH_EXE)

bench: $(BENCH_EXE)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@failed=0; total_start=$${EPOCHREALTIME}; \
	while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    start=$${EPOCHREALTIME}; \
	    ./$(BENCH_EXE) $$plusargs +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	    seconds=$$(awk "BEGIN { print $${EPOCHREALTIME} - $$start }"); \
	    verdict=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | grep -v '^$$' | tail -1); \
	    grep -E '^(MISS|FIGURE)' $(BENCH_DIR)/$$name.log | sed "s/^/  $$name: /"; \
	    printf '%-24s %-12s %6.2f s\n' "$$name" "$$verdict" "$$seconds"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < $(BENCH_DIR)/runs.txt; \
	printf 'all runs %.2f s, %d failed\n' "$$(awk "BEGIN { print $${EPOCHREALTIME} - $$total_start }")" "$$failed"; \
	[ $$failed -eq 0 ]

# RTL SCAN PORTS
# The RTL ties scan_out low and the chains drive it only after stitching, so this bench runs on
# the RTL alone. Sign-off runs it too, as an extra bench of its coverage and mutants checks.
RTL_SCAN_DIR := build/bench/rtl_scan
RTL_SCAN_BENCH := tests/rtl_scan/cle_slice_rtl_scan_tb.sv
RTL_SCAN_TIE := assign scan_out = 9'b0;
RTL_SCAN_FAULT := assign scan_out = 9'b1;

.PHONY: bench-rtl-scan bench-rtl-scan-bad

# $(1) RTL files, $(2) run folder; the run's exit status goes to $(2)/status
define rtl_scan_run
	mkdir -p $(2)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
	    --top-module cle_slice_rtl_scan_tb -Mdir $(2)/obj -o Vcle_slice_rtl_scan_tb \
	    $(BENCH_CELLS) tb/models/fakeram7_256x256.sv $(1) $(RTL_SCAN_BENCH) > $(2)/build.log 2>&1 \
	    || { tail -30 $(2)/build.log; exit 1; }
	./$(2)/obj/Vcle_slice_rtl_scan_tb +period_ns=$(BENCH_PERIOD) > $(2)/run.log 2>&1; echo $$? > $(2)/status
	@grep -E '^(MISS|scan_out checked|BENCH)' $(2)/run.log
endef

bench-rtl-scan: $(BENCH_CELLS)
	$(call rtl_scan_run,$(BENCH_RTL),$(RTL_SCAN_DIR)/run)
	@[ "$$(grep -v '^- ' $(RTL_SCAN_DIR)/run/run.log | grep -v '^$$' | tail -1)" = "BENCH PASS" ] \
	    && [ "$$(cat $(RTL_SCAN_DIR)/run/status)" = 0 ]

# A copy of the RTL whose scan_out is tied to 1 in chain 0 must fail on scan_out.
bench-rtl-scan-bad: $(BENCH_CELLS)
	rm -rf $(RTL_SCAN_DIR)/bad
	mkdir -p $(RTL_SCAN_DIR)/bad/rtl
	cp $(BENCH_RTL) $(RTL_SCAN_DIR)/bad/rtl/
	sed -i "s/^\(\s*\)$(RTL_SCAN_TIE)$$/\1$(RTL_SCAN_FAULT)/" $(RTL_SCAN_DIR)/bad/rtl/cle_slice.sv
	@[ "$$(diff rtl/cle_slice.sv $(RTL_SCAN_DIR)/bad/rtl/cle_slice.sv | grep -c "^> .*$(RTL_SCAN_FAULT)")" = 1 ] \
	    || { echo "bench-rtl-scan-bad: the fault could not be planted"; exit 1; }
	$(call rtl_scan_run,$(addprefix $(RTL_SCAN_DIR)/bad/,$(BENCH_RTL)),$(RTL_SCAN_DIR)/bad)
	@if [ "$$(cat $(RTL_SCAN_DIR)/bad/status)" != 0 ] && grep -q '^BENCH FAIL$$' $(RTL_SCAN_DIR)/bad/run.log \
	    && grep -q '^MISS .*scan_out = 000000001' $(RTL_SCAN_DIR)/bad/run.log; then \
	  echo "bench-rtl-scan-bad: the bench failed on scan_out as expected"; \
	else \
	  echo "bench-rtl-scan-bad: the bench did not catch scan_out tied to 1"; exit 1; \
	fi
