# wimble_chest: synthesis and layout
#
# Each stage reruns only when the content of its inputs changes: a stage's sum file holds the
# sha256 of every input and setting, and is rewritten only when that text changes.

include tools/tools.mk

# A stage that fails leaves no output that a later run could take for done.
.DELETE_ON_ERROR:

LANES ?= 4
PDK_ROOT ?= /opt/pdk
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

SYNTH_DIR := build/synth
FLOW_DIR := build/flow$(if $(filter-out 4,$(LANES)),_lanes$(LANES))
SUMS := $(FLOW_DIR)/sums
NETLIST := $(SYNTH_DIR)/wimble_chest$(if $(filter-out 4,$(LANES)),_lanes$(LANES)).v
VIEWS := $(foreach sram,$(SRAMS),$(FLOW_DIR)/views/$(sram).lib $(FLOW_DIR)/views/$(sram).lef)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
# FLOW_SETTINGS may name a file of settings that overrides flow/settings.tcl for a trial layout.
# The two-lane derivative takes its own settings on top of the four-lane ones. A make called from
# another one inherits the exported FLOW_SETTINGS, empty at four lanes, so an empty value counts
# as none given.
FLOW_SETTINGS ?=
ifeq ($(strip $(FLOW_SETTINGS)),)
FLOW_SETTINGS := $(if $(filter 2,$(LANES)),flow/settings_l2.tcl)
endif
FLOW_BASE := flow/settings.tcl flow/load.tcl $(CONSTRAINTS) $(VIEWS) tools/tools.mk $(wildcard tools/hooks/*.tcl)
FLOW_COMMON := $(FLOW_BASE) $(FLOW_SETTINGS)

export FLOW_BUILD := $(FLOW_DIR)
export FLOW_SETTINGS
export NETLIST
export PDK_ROOT

.PHONY: all flow synth synth-units floorplan place cts route eco finish check-floorplan check-floorplan-bad clean bench model signoff ci FORCE
all: flow
flow: finish

synth: $(NETLIST)
floorplan: $(FLOW_DIR)/scan_swap.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco3.odb
finish: $(FLOW_DIR)/finish.odb

# $(call sum_rule,stage,inputs,settings)
define sum_rule
$(SUMS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# run-time SRAM views
# The Liberty copy drops the 0.04 ns pin slew limits, and the LEF copy gives each input pin
# the gate area that it drives in the kit's transistor netlist, so that antenna repair
# protects the nets into the macros.
$(FLOW_DIR)/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/^ *max_transition *:/d' $< > $@

$(FLOW_DIR)/views/%.lef: $(SRAM_DIR)/lef/%.lef $(SRAM_DIR)/spice/%.spice scripts/sram_gate_area.py
	@mkdir -p $(@D)
	python3 scripts/sram_gate_area.py --lef-in $< --netlist $(SRAM_DIR)/spice/$*.spice --macro $* --lef-out $@ --table $(@:.lef=_gate_area.txt)

# synthesis
$(eval $(call sum_rule,synth_lanes$(LANES),design.json $(RTL) $(SYNTH_SCRIPT) $(FLOW_COMMON),LANES=$(LANES)))
$(NETLIST): $(SUMS)/synth_lanes$(LANES).sum
	@mkdir -p $(@D)
	$(call synthesize,$(LANES),$@,$(NETLIST:.v=.log))

# Cells by unit come from a second synthesis that keeps each unit's cells together under its
# name; the flow takes the flat netlist, which is faster.
UNITS := $(SYNTH_DIR)/units_lanes$(LANES)
synth-units: $(UNITS).rpt
$(UNITS).v: $(SUMS)/synth_lanes$(LANES).sum
	@mkdir -p $(@D)
	$(call synthesize,$(LANES),$@,$(UNITS).log,KEEP=units)
$(UNITS).rpt: $(UNITS).v scripts/cell_breakdown.py
	python3 scripts/cell_breakdown.py $< > $@

# layout stages
$(eval $(call sum_rule,floorplan,$(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)))
$(eval $(call sum_rule,pdn,$(FLOW_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call sum_rule,scan_swap,$(FLOW_DIR)/pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)))
$(eval $(call sum_rule,place,$(FLOW_DIR)/scan_swap.odb flow/place.tcl $(FLOW_COMMON)))
$(eval $(call sum_rule,cts,$(FLOW_DIR)/place.odb flow/cts.tcl flow/capture_delay.tcl $(FLOW_COMMON)))
$(eval $(call sum_rule,route,$(FLOW_DIR)/cts.odb flow/route.tcl flow/fill.tcl $(FLOW_COMMON)))
# The ECO stage reads the routed layout's parasitics at the slow and fast corners: sign-off's
# own, where ECO_PARASITICS names the parasitics folder of a sign-off run on this layout, else
# those of the extraction stage.
ECO_PARASITICS ?=
export ECO_PARASITICS
ECO_SPEF := $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/ss_100C_1v60.spef $(ECO_PARASITICS)/ff_n40C_1v95.spef,$(FLOW_DIR)/route_slow.spef $(FLOW_DIR)/route_fast.spef)
$(eval $(call sum_rule,extract,$(FLOW_DIR)/route.odb flow/extract.tcl flow/parasitics.tcl $(FLOW_COMMON)))
$(eval $(call sum_rule,eco,$(FLOW_DIR)/route.odb $(ECO_SPEF) flow/eco.tcl flow/capture_delay.tcl flow/parasitics.tcl flow/fill.tcl $(FLOW_COMMON),ECO_PARASITICS=$(ECO_PARASITICS)))
$(eval $(call sum_rule,eco2,$(FLOW_DIR)/eco.odb flow/eco.tcl flow/capture_delay.tcl flow/parasitics.tcl flow/fill.tcl $(FLOW_COMMON)))
$(eval $(call sum_rule,eco3,$(FLOW_DIR)/eco2.odb flow/eco.tcl flow/capture_delay.tcl flow/parasitics.tcl flow/fill.tcl $(FLOW_COMMON)))
$(eval $(call sum_rule,finish,$(FLOW_DIR)/eco3.odb flow/finish.tcl flow/picture.tcl flow/merge_gds.py $(FLOW_COMMON)))

# The ECO's second and third rounds run the same script on the round before.
$(FLOW_DIR)/eco2.odb: $(SUMS)/eco2.sum
	ECO_ROUND=2 $(call layout,flow/eco.tcl,$(FLOW_DIR)/eco2.log)

$(FLOW_DIR)/eco3.odb: $(SUMS)/eco3.sum
	ECO_ROUND=3 $(call layout,flow/eco.tcl,$(FLOW_DIR)/eco3.log)

$(FLOW_DIR)/%.odb: $(SUMS)/%.sum
	$(call layout,flow/$*.tcl,$(FLOW_DIR)/$*.log)

$(FLOW_DIR)/route_slow.spef $(FLOW_DIR)/route_fast.spef &: $(SUMS)/extract.sum
	$(call layout,flow/extract.tcl,$(FLOW_DIR)/extract.log)

# checks
check-floorplan: $(FLOW_DIR)/place.odb
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --start $(FLOW_DIR)/scan_swap.def --placed $(FLOW_DIR)/place.def --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(filter %.lef,$(VIEWS))

# The check must fail on a layout that breaks the plan, and for the right reasons. This copy
# of the placed DEF turns store A of antenna 0 by 90 degrees and moves rst_n to the north edge.
check-floorplan-bad: $(FLOW_DIR)/place.odb
	sed -e '0,/\(u_bank_a\.u_macro [^;]* ) \)N /s//\1W /' \
	    -e '/^ *- rst_n /,/;$$/s/+ PLACED ( \([0-9]*\) [0-9]* ) N/+ PLACED ( \1 $(shell sed -n 's/^DIEAREA ( 0 0 ) ( [0-9]* \([0-9]*\) ).*/\1/p' $(FLOW_DIR)/place.def) ) S/' \
	    $(FLOW_DIR)/place.def > $(FLOW_DIR)/place_bad.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --start $(FLOW_DIR)/scan_swap.def --placed $(FLOW_DIR)/place_bad.def --lef $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(filter %.lef,$(VIEWS)) > $(FLOW_DIR)/place_bad.txt; test $$? -eq 1
	grep -v "^LISTED " $(FLOW_DIR)/place_bad.txt
	grep -q '^FAIL macro orientation' $(FLOW_DIR)/place_bad.txt
	grep -q '^FAIL pin sides' $(FLOW_DIR)/place_bad.txt

# Leaves only this flow's folders, because build/ is shared.
clean:
	rm -rf $(SYNTH_DIR) build/flow build/flow_lanes*

# function
.PHONY: model bench cases cases-l2 check-reset check-spares check-scan-flush signoff-function signoff-early signoff-slack

model:
	python3 -m pytest -q model/

cases:
	python3 tests/gen_cases.py --check

cases-l2:
	python3 tests/gen_cases.py --lanes 2 --check

bench:
	bash tests/run_bench.sh

# the two-lane derivative, and benches of one lane count on blocks of the other, which must fail
.PHONY: bench-l2 bench-l2-bad
bench-l2:
	bash tests/run_bench.sh --design design_l2.json

bench-l2-bad:
	bash tests/run_bench.sh --bad-lanes

# four-state reset check: no control output unknown after reset
RESET_DIR := build/checks/reset
SRAM_MODELS := $(SRAM_DIR)/verilog
check-reset:
	@rm -rf $(RESET_DIR) && mkdir -p $(RESET_DIR)/models
	@for macro in $(SRAMS); do \
	  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $(SRAM_MODELS)/$$macro.v > $(RESET_DIR)/models/$$macro.v && \
	  grep -q 'parameter VERBOSE = 0' $(RESET_DIR)/models/$$macro.v || \
	  { echo "RESET XCHECK FAIL: no quiet model of $$macro"; exit 1; }; \
	done
	@for file in $(RTL) tests/reset_xcheck_tb.sv; do \
	  test -f $$file || { echo "RESET XCHECK FAIL: missing $$file"; exit 1; }; \
	done
	@{ echo "--timescale 1ns/1ps"; echo "-DFUNCTIONAL"; \
	   printf '%s\n' $(RTL) $(RESET_DIR)/models/*.v $(wildcard tb/models/*.v) tests/reset_xcheck_tb.sv; \
	 } > $(RESET_DIR)/files.f
	@status=0; timeout 900 $(call simulate,$(RESET_DIR)/files.f,reset_xcheck_tb,1,$(RESET_DIR)/sim.log) || status=$$?; \
	result=$$(grep -m 1 '^RESET XCHECK' $(RESET_DIR)/sim.log); \
	if [ $$status -eq 0 ] && [ "$${result#RESET XCHECK PASS}" != "$$result" ]; then echo "$$result"; exit 0; fi; \
	grep -m 10 -e '^reset_xcheck:' -e '^ERROR' $(RESET_DIR)/sim.log; \
	case "$$result" in "RESET XCHECK FAIL"*) echo "$$result" ;; \
	  *) echo "RESET XCHECK FAIL: the simulator ended with status $$status, see $(RESET_DIR)/sim.log" ;; esac; \
	exit 1

# SRAM port clock gates against the macros' chip-select latches, and the same bench on wrappers
# whose port clocks stop right after an access, which it must reject
.PHONY: check-sram-gates check-sram-gates-bad
check-sram-gates:
	bash tests/run_sram_gate.sh

check-sram-gates-bad:
	bash tests/run_sram_gate.sh --bad

# layout checks
check-spares: $(FLOW_DIR)/finish.odb
	python3 scripts/spare_coverage.py $(FLOW_DIR)/final.def

check-scan-flush: $(FLOW_DIR)/finish.odb
	python3 scripts/scan_flush.py --netlist $(FLOW_DIR)/final.v

# sign-off, each restricted run in a folder of its own
# The two-lane derivative has configurations of its own, named with _l2.
LEVEL := wimble_chest$(if $(filter 2,$(LANES)),_l2)
SIGNOFF := signoff run signoff/$(LEVEL).toml -D layout=$(FLOW_DIR) -D synthesis=$(SYNTH_DIR)
SIGNOFF_OUT := build/signoff$(if $(filter 2,$(LANES)),/l2)
signoff-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

signoff-early: $(FLOW_DIR)/place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/place.def --out $(SIGNOFF_OUT)/early

signoff-slack: $(FLOW_DIR)/finish.odb
	$(SIGNOFF) --only slack,electrical -j 8 --out $(SIGNOFF_OUT)/slack

# the 120 MHz grade on the same layout
SIGNOFF_120 := signoff run signoff/wimble_chest_120.toml -D layout=$(FLOW_DIR) -D synthesis=$(SYNTH_DIR)
.PHONY: signoff-slack-120
signoff-slack-120: $(FLOW_DIR)/finish.odb
	$(SIGNOFF_120) --only slack,electrical -j 8 --out build/signoff/slack_120

# Sign-off of A0 and of respin A1: the own checks of each layout, then one whole sign-off run
# at a time, each recording its figures in runs/signoff.csv.
# SIGNOFF_FLAGS adds options to every sign-off run, such as -j 12.
SIGNOFF_A1 = signoff run signoff/$(LEVEL)_a1.toml -D a0=$(FLOW_DIR) -D a1=$(A1_DIR)
SIGNOFF_FLAGS ?=
.PHONY: signoff-a0 signoff-a1 signoff-a0-120 signoff-a1-120 release check-packages
# Packages and commands that the long targets need are named before any run starts.
check-packages:
	@bash scripts/check_packages.sh $(PYTHON_EXE) signoff verilator patch $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK)

signoff: check-packages
	$(MAKE) signoff-a0
	$(MAKE) signoff-a1
	$(MAKE) signoff-a0-120
	$(MAKE) signoff-a1-120

signoff-a0: check-packages $(FLOW_DIR)/finish.odb
	$(MAKE) check-floorplan check-floorplan-bad check-spares check-scan-flush equiv equiv-bad
	$(SIGNOFF) --record $(SIGNOFF_FLAGS)

signoff-a1: check-packages $(FLOW_DIR)/finish.odb
	$(MAKE) a1-cases a1-synth a1-finish a1-synth-eco a1-equiv a1-equiv-bad xor xor-bad a1-gate-bench a1-gate-bench-bad
	bash scripts/a1_bench.sh $(if $(filter 2,$(LANES)),--lanes 2)
	$(SIGNOFF_A1) --record $(SIGNOFF_FLAGS)

# The two-lane derivative: its own checks and whole runs, A0 then A1, in one make.
.PHONY: signoff-l2 release-l2
signoff-l2: check-packages
	$(MAKE) LANES=2 signoff-a0
	$(MAKE) LANES=2 signoff-a1

# The 120 MHz grade signs off the same layouts, after the own checks that the 108 MHz runs made.
SIGNOFF_A1_120 = signoff run signoff/wimble_chest_120_a1.toml -D a0=$(FLOW_DIR) -D a1=$(A1_DIR)
signoff-a0-120: check-packages $(FLOW_DIR)/finish.odb
	$(SIGNOFF_120) --record $(SIGNOFF_FLAGS)

signoff-a1-120: check-packages $(FLOW_DIR)/finish.odb a1-cases a1-finish a1-synth-eco
	$(SIGNOFF_A1_120) --record $(SIGNOFF_FLAGS)

# The release bars leave no item open, so every listed miss fails here. A release compares its
# figures with those that make signoff recorded, so it runs after it. Both runs are made
# whatever the first one says.
release: check-packages $(FLOW_DIR)/finish.odb a1-cases a1-finish a1-synth-eco
	@status=0; \
	$(SIGNOFF) --release $(SIGNOFF_FLAGS) --out build/signoff/release_a0 || status=1; \
	$(SIGNOFF_A1) --release $(SIGNOFF_FLAGS) --out build/signoff/release_a1 || status=1; \
	$(SIGNOFF_120) --release $(SIGNOFF_FLAGS) --out build/signoff/release_a0_120 || status=1; \
	$(SIGNOFF_A1_120) --release $(SIGNOFF_FLAGS) --out build/signoff/release_a1_120 || status=1; \
	exit $$status

release-l2: check-packages
	$(MAKE) LANES=2 release-level

# the release runs of one level, A0 and A1
.PHONY: release-level
release-level: check-packages $(FLOW_DIR)/finish.odb a1-cases a1-finish a1-synth-eco
	@status=0; \
	$(SIGNOFF) --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release_a0 || status=1; \
	$(SIGNOFF_A1) --release $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/release_a1 || status=1; \
	exit $$status

# The post-freeze RTL changes of release 1.2 proved sequentially equal to release 1.1's modules,
# and broken copies that the proofs must reject.
.PHONY: prove-changes prove-changes-bad
prove-changes:
	bash formal/prove_changes.sh

prove-changes-bad:
	bash formal/prove_changes.sh --bad

# The survivors of release 1.1's mutants check, each proved against the release RTL by the
# equivalence checker (about 40 minutes), and the bad case that the proof must tell apart.
.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs:
	bash tools/mutant_equiv.sh tests/mutants/survivors.tsv

mutant-proofs-bad:
	bash tools/mutant_equiv.sh --bad tests/mutants/bad.tsv

# continuous integration
ci:
	bash scripts/ci.sh

# hand-off views
# Each corner's timing model and SPEF come from a session of their own with only that corner's
# Liberty loaded. With several corners loaded, the fast model takes the slow clock-to-output.
HANDOFF := $(FLOW_DIR)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
.PHONY: views views-a0 views-check-bad equiv equiv-bad

$(eval $(call sum_rule,views,$(FLOW_DIR)/finish.odb flow/views.tcl flow/views_gds.py flow/parasitics.tcl $(FLOW_COMMON)))

$(HANDOFF)/wimble_chest.lef: $(SUMS)/views.sum
	$(call layout,flow/views.tcl,$(FLOW_DIR)/views.log)

$(HANDOFF)/wimble_chest_%.lib: $(SUMS)/views.sum
	VIEWS_CORNER=$* $(call layout,flow/views.tcl,$(FLOW_DIR)/views_$*.log)

views: check-packages
	$(MAKE) views-a0 a1-views

views-a0: $(HANDOFF)/wimble_chest.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/wimble_chest_$(corner).lib) $(HANDOFF)/ir.txt $(HANDOFF)/ir_120.txt flow/views_check.tcl
	@status=0; VIEWS_DIR=$(HANDOFF) $(call layout,flow/views_check.tcl,$(FLOW_DIR)/views_check.log) || status=$$?; \
	grep '^VIEWS' $(FLOW_DIR)/views_check.log; \
	grep -q '^VIEWS PASS: every view' $(FLOW_DIR)/views_check.log && [ $$status -eq 0 ]

# static IR drop of each rail at the workload's power, from sign-off's own analysis, for each
# grade at its own period
# $(call ir_report,signoff command,folder,report name)
ir_report = $(1) $(SIGNOFF_FLAGS) --only power,ir --out $(2)/signoff_$(3) > $(2)/signoff_$(3).log 2>&1; \
	for rail in vccd1 vssd1; do grep -A 10 'IR report' $(2)/signoff_$(3)/ir/$$rail.log || exit 1; done > $(2)/$(3).txt

$(HANDOFF)/ir.txt: $(SUMS)/views.sum
	@mkdir -p $(@D)
	$(call ir_report,$(SIGNOFF),$(HANDOFF),ir)

$(HANDOFF)/ir_120.txt: $(SUMS)/views.sum
	@mkdir -p $(@D)
	$(call ir_report,$(SIGNOFF_120),$(HANDOFF),ir_120)

# The check must fail on a broken hand-off. This copy cuts the typical SPEF and the slow
# Liberty model short, leaves out the shift constraints, gives the 120 MHz grade's fast
# report a hold miss, and takes scan_en's setup and hold arcs out of the typical scan test
# model, as a model written with scan_en under case analysis has none.
views-check-bad: views-a0
	rm -rf $(HANDOFF)_bad && mkdir -p $(HANDOFF)_bad
	cp -rs $(abspath $(HANDOFF))/. $(HANDOFF)_bad/
	rm $(HANDOFF)_bad/wimble_chest_tt_025C_1v80.spef $(HANDOFF)_bad/wimble_chest_ss_100C_1v60.lib $(HANDOFF)_bad/constraints/wimble_chest_shift.sdc $(HANDOFF)_bad/timing_func_120_ff_n40C_1v95.rpt $(HANDOFF)_bad/wimble_chest_shift_tt_025C_1v80.lib
	sed '/pin("scan_en")/,/^    }/s/timing_type : \(setup\|hold\)_rising/timing_type : combinational/' $(HANDOFF)/wimble_chest_shift_tt_025C_1v80.lib > $(HANDOFF)_bad/wimble_chest_shift_tt_025C_1v80.lib
	head -c 90000000 $(HANDOFF)/wimble_chest_tt_025C_1v80.spef > $(HANDOFF)_bad/wimble_chest_tt_025C_1v80.spef
	head -c 200000 $(HANDOFF)/wimble_chest_ss_100C_1v60.lib > $(HANDOFF)_bad/wimble_chest_ss_100C_1v60.lib
	sed 's/^worst slack min .*/worst slack min -0.010/' $(HANDOFF)/timing_func_120_ff_n40C_1v95.rpt > $(HANDOFF)_bad/timing_func_120_ff_n40C_1v95.rpt
	VIEWS_DIR=$(HANDOFF)_bad $(call layout,flow/views_check.tcl,$(HANDOFF)_bad.txt); test $$? -eq 1
	grep '^VIEWS FAIL' $(HANDOFF)_bad.txt
	grep -q '^VIEWS FAIL wimble_chest_tt_025C_1v80.spef' $(HANDOFF)_bad.txt
	grep -q '^VIEWS FAIL wimble_chest_ss_100C_1v60.lib' $(HANDOFF)_bad.txt
	grep -q '^VIEWS FAIL constraints/wimble_chest_shift.sdc: missing' $(HANDOFF)_bad.txt
	grep -q '^VIEWS FAIL timing_func_120_ff_n40C_1v95.rpt: worst slack min -0.010' $(HANDOFF)_bad.txt
	grep -q '^VIEWS FAIL wimble_chest_shift_tt_025C_1v80.lib: scan_en has no setup_rising arc' $(HANDOFF)_bad.txt
	grep -q '^VIEWS FAIL: 5 of the views' $(HANDOFF)_bad.txt

# equivalence of the routed netlist with the RTL
# The checker refuses paths through symbolic links, and build/ is one, so it runs in the real
# folder with its inputs one folder below. scan_out is tied low in the RTL and ends the chains
# in the layout, so both sides leave it out.
include tools/equiv.mk
EQUIV_DIR := $(shell realpath -m $(FLOW_DIR))/equiv
EQUIV_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach view,$(filter %.lib,$(VIEWS)),$(shell realpath -m $(view)))
EQUIV_PORTS := scan_out

$(EQUIV_DIR)/in/stages/hints.lec: $(SUMS)/synth_lanes$(LANES).sum
	rm -rf $(EQUIV_DIR)/in/stages && mkdir -p $(EQUIV_DIR)/in
	$(call synthesize,$(LANES),$(EQUIV_DIR)/in/synth.v,$(EQUIV_DIR)/synth.log,STAGES=$(EQUIV_DIR)/in/stages)

$(EQUIV_DIR)/in/ref.v: $(SUMS)/synth_lanes$(LANES).sum $(VIEWS) tools/equiv.mk
	@mkdir -p $(@D)
	$(call equivalence_reference,$(LANES),$(EQUIV_LIBERTY),$(EQUIV_PORTS),$@,$(EQUIV_DIR)/ref.log)

equiv: $(EQUIV_DIR)/in/stages/hints.lec $(EQUIV_DIR)/in/ref.v $(FLOW_DIR)/finish.odb scripts/drop_ports.py
	python3 scripts/drop_ports.py $(FLOW_DIR)/final.v $(EQUIV_DIR)/in/final.v $(addprefix --port ,$(EQUIV_PORTS))
	$(call equivalence_job,in/final.v,$(EQUIV_LIBERTY),$(EQUIV_DIR)/final.yaml)
	@status=0; ($(call prove_equivalence,$(EQUIV_DIR),final.yaml,final.log)) || status=$$?; \
	$(call equivalence_verdict,$(EQUIV_DIR)/final.log); \
	if [ $$status -ne 0 ]; then echo "EQUIV FAIL: $(FLOW_DIR)/final.v, status $$status, see $(EQUIV_DIR)/final.log"; exit 1; fi; \
	echo "EQUIV PASS: $(FLOW_DIR)/final.v"

# The proof must find a wrong netlist. This copy of final.v inverts the output buffer of
# dec_valid, and passes only if the checker reports a difference. On r33 the first NAND2 of the
# logic turned into a NOR2 left the checker with no relation between the registers (exit 2).
equiv-bad: $(EQUIV_DIR)/in/stages/hints.lec $(EQUIV_DIR)/in/ref.v $(FLOW_DIR)/finish.odb scripts/drop_ports.py scripts/invert_output.py
	python3 scripts/invert_output.py $(FLOW_DIR)/final.v $(EQUIV_DIR)/final_bad.v --port dec_valid
	python3 scripts/drop_ports.py $(EQUIV_DIR)/final_bad.v $(EQUIV_DIR)/in/final_bad.v $(addprefix --port ,$(EQUIV_PORTS))
	$(call equivalence_job,in/final_bad.v,$(EQUIV_LIBERTY),$(EQUIV_DIR)/final_bad.yaml)
	@status=0; ($(call prove_equivalence,$(EQUIV_DIR),final_bad.yaml,final_bad.log)) || status=$$?; \
	$(call equivalence_verdict,$(EQUIV_DIR)/final_bad.log); \
	test $$status -eq $(equivalence_differs)

# clock tree figures at ss: on the layout tool's extraction, or on sign-off's where
# TREE_SPEF names its slow-corner SPEF
TREE_SDC ?= constraints/wimble_chest_func.sdc
TREE_SPEF ?=
.PHONY: clock-tree
clock-tree: $(FLOW_DIR)/finish.odb
	TREE_DEF=$(FLOW_DIR)/final.def TREE_SPEF=$(TREE_SPEF) TREE_SDC=$(TREE_SDC) TREE_REPORT=$(FLOW_DIR)/clock_tree.rpt \
	  $(call layout,scripts/clock_tree.tcl,$(FLOW_DIR)/clock_tree.log)
	head -n 40 $(FLOW_DIR)/clock_tree.rpt

# picture of the tree's top levels, from the tree stage's DEF
TREE_LEVELS ?= 6
.PHONY: tree-picture
tree-picture: $(FLOW_DIR)/cts.odb
	$(PYTHON_EXE) scripts/tree_picture.py --def $(FLOW_DIR)/cts.def --png $(FLOW_DIR)/clock_tree.png --levels $(TREE_LEVELS)

# small picture for the README, from the finished layout
picture: $(FLOW_DIR)/finish.odb
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=doc/layout$(if $(filter 2,$(LANES)),_l2).png PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

# layout XOR of the metal-only respin against A0
# Every layer but mcon, met1 to met4 and via1 to via3 must be equal, and so must the top
# cell's instances.
PYTHON_EXE ?= python3
A1_DIR ?= build/a1$(if $(filter 2,$(LANES)),_l2)
A0_GDS ?= $(FLOW_DIR)/final.gds
A1_GDS ?= $(A1_DIR)/flow/final.gds
XOR_DIR := build/layout_xor$(if $(filter 2,$(LANES)),_l2)
LAYOUT_XOR = $(PYTHON_EXE) scripts/layout_xor.py --top wimble_chest --threads 4
.PHONY: xor xor-bad

xor: $(A0_GDS) $(A1_GDS) scripts/layout_xor.py
	@mkdir -p $(XOR_DIR)
	$(LAYOUT_XOR) $(A0_GDS) $(A1_GDS) --report $(XOR_DIR)/xor.txt
	tail -n 1 $(XOR_DIR)/xor.txt

# A moved cell and an added poly shape must fail, and a met2 wire with a via2 must pass.
xor-bad: $(A0_GDS) scripts/layout_xor.py scripts/layout_xor_bad.py
	@mkdir -p $(XOR_DIR)
	$(PYTHON_EXE) scripts/layout_xor_bad.py $(A0_GDS) $(XOR_DIR) --top wimble_chest
	$(LAYOUT_XOR) $(A0_GDS) $(XOR_DIR)/moved.gds --report $(XOR_DIR)/moved.txt; test $$? -eq 1
	grep -q '^  only in A1: sky130_fd_sc_hd__nand2_1 ' $(XOR_DIR)/moved.txt
	$(LAYOUT_XOR) $(A0_GDS) $(XOR_DIR)/poly.gds --report $(XOR_DIR)/poly.txt; test $$? -eq 1
	grep -q '^66/20 poly.drawing  *xor 1,' $(XOR_DIR)/poly.txt
	$(LAYOUT_XOR) $(A0_GDS) $(XOR_DIR)/metal.gds --report $(XOR_DIR)/metal.txt

# respin A1
include a1.mk
