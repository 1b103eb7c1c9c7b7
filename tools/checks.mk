# Four-state reset check in the simulator. The root Makefile includes this file, and
# `make -f tools/checks.mk check-reset` also works alone.

ifndef simulate
include tools/tools.mk
endif

checks_default_goal := $(.DEFAULT_GOAL)

PDK_ROOT ?= /opt/pdk
CHECKS_DIR := build/checks
CHECK_SEED ?= 1
CHECK_SRAM_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
CHECK_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))' 2>/dev/null)

.PHONY: check-reset

# reset from unknown state
# The sources come from design.json unless CHECK_RESET_RTL names others, such as a broken copy.
CHECK_RESET_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
CHECK_RESET_DIR := $(CHECKS_DIR)/reset

check-reset:
	@test -n "$(CHECK_RESET_RTL)" || { echo "RESET XCHECK FAIL: no RTL file list in design.json"; exit 1; }
	@test -n "$(CHECK_MACROS)" || { echo "RESET XCHECK FAIL: no macro list in design.json"; exit 1; }
	@rm -rf $(CHECK_RESET_DIR) && mkdir -p $(CHECK_RESET_DIR)/models
	@for macro in $(CHECK_MACROS); do \
	  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(CHECK_SRAM_MODELS)/$$macro.v > $(CHECK_RESET_DIR)/models/$$macro.v && \
	  grep -q 'parameter VERBOSE = 0' $(CHECK_RESET_DIR)/models/$$macro.v || \
	  { echo "RESET XCHECK FAIL: no quiet model of $$macro"; exit 1; }; \
	done
	@for file in $(CHECK_RESET_RTL) tests/reset_xcheck_tb.sv; do \
	  test -f $$file || { echo "RESET XCHECK FAIL: missing $$file"; exit 1; }; \
	done
	@{ echo "--timescale 1ns/1ps"; echo "-DFUNCTIONAL"; \
	   printf '%s\n' $(CHECK_RESET_RTL) $(CHECK_RESET_DIR)/models/*.v $(wildcard tb/models/*.v) tests/reset_xcheck_tb.sv; \
	 } > $(CHECK_RESET_DIR)/files.f
	@status=0; timeout 900 $(call simulate,$(CHECK_RESET_DIR)/files.f,reset_xcheck_tb,$(CHECK_SEED),$(CHECK_RESET_DIR)/sim.log) || status=$$?; \
	result=$$(grep -m 1 '^RESET XCHECK' $(CHECK_RESET_DIR)/sim.log); \
	if [ $$status -eq 0 ] && [ "$${result#RESET XCHECK PASS}" != "$$result" ]; then echo "$$result"; exit 0; fi; \
	grep -m 10 -e '^reset_xcheck:' -e '^ERROR' $(CHECK_RESET_DIR)/sim.log; \
	case "$$result" in "RESET XCHECK FAIL"*) echo "$$result" ;; \
	  *) echo "RESET XCHECK FAIL: the simulator ended with status $$status, see $(CHECK_RESET_DIR)/sim.log" ;; esac; \
	exit 1

.DEFAULT_GOAL := $(checks_default_goal)
