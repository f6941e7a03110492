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
