# REFERENCE MODEL AND ISSUE WINDOW UNIT BENCH

MODEL_BUILD := build/model
WINDOW_TRACES := $(wildcard tests/cases/window_*.txt)

.PHONY: model-report model-traces test-window

model-report:
	python3 model/cle_model.py --report

model-traces:
	python3 model/cle_model.py --traces tests/cases

$(MODEL_BUILD)/window/Vcle_issue_window_tb: tests/window/cle_issue_window_tb.sv rtl/cle_issue_window.sv
	mkdir -p $(MODEL_BUILD)/window
	verilator --binary --timing -j 2 -Wno-fatal --top-module cle_issue_window_tb \
	  --Mdir $(MODEL_BUILD)/window -o Vcle_issue_window_tb \
	  tests/window/cle_issue_window_tb.sv rtl/cle_issue_window.sv

test-window: $(MODEL_BUILD)/window/Vcle_issue_window_tb $(WINDOW_TRACES)
	$(MODEL_BUILD)/window/Vcle_issue_window_tb | tee $(MODEL_BUILD)/window/test-window.log
	grep -q '^[0-9]* passed, 0 failed$$' $(MODEL_BUILD)/window/test-window.log
