# Respin A1: patched tree, its synthesis, the metal-only ECO on A0's layout, finish and equivalence

A1_DIR ?= build/a1$(if $(filter 2,$(LANES)),_l2)
A1_TREE := $(A1_DIR)/tree
A1_FLOW := $(A1_DIR)/flow
A1_SUMS := $(A1_DIR)/sums
A1_NETLIST := $(A1_DIR)/synth/wimble_chest.v
A1_VIEWS := $(foreach sram,$(SRAMS),$(A1_FLOW)/views/$(sram).lib $(A1_FLOW)/views/$(sram).lef)
A0_DB ?= $(FLOW_DIR)/finish.odb

# Synthesis and the reference run inside the tree, so every path that they are given is absolute.
A1_ENV := FLOW_BUILD=$(abspath $(A1_FLOW)) $(if $(FLOW_SETTINGS),FLOW_SETTINGS=$(abspath $(FLOW_SETTINGS)))

.PHONY: a1-tree a1-synth a1-eco a1-finish a1-equiv a1-equiv-bad
a1-tree: $(A1_TREE)/design.json
a1-synth: $(A1_NETLIST)
a1-eco: $(A1_FLOW)/eco.odb
a1-finish: $(A1_FLOW)/finish.odb

# $(call a1_sum_rule,stage,inputs,settings), as sum_rule but in the respin's own folder
define a1_sum_rule
$(A1_SUMS)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# patched tree
# The tree holds the tracked files as they stand, so it is made again whenever one of them or a
# patch changes. Files that synthesis reads come with it.
A1_TRACKED := $(wildcard $(shell git ls-files))
A1_TREE_READ := $(addprefix $(A1_TREE)/,$(RTL) $(SYNTH_SCRIPT) flow/settings.tcl $(CONSTRAINTS))
$(eval $(call a1_sum_rule,tree,$(A1_TRACKED) $(wildcard eco/*.patch) scripts/a1_tree.sh))
# The tree's files keep their own times, so design.json is touched to mark the tree as made.
$(A1_TREE)/design.json: $(A1_SUMS)/tree.sum
	rm -rf $(A1_TREE)
	bash scripts/a1_tree.sh $(A1_TREE)
	touch $@
$(A1_TREE_READ): $(A1_TREE)/design.json ;

# The A1 bench runs read their cases from a copy of tests/cases/a1 in which each stimulus
# pointer is replaced by the A0 stimulus that it names.
.PHONY: a1-cases
a1-cases:
	bash scripts/a1_cases.sh $(A1_DIR)/cases $(if $(filter 2,$(LANES)),tests/cases/l2/a1)

# run-time SRAM views, the same as A0's
$(A1_FLOW)/views/%: $(FLOW_DIR)/views/%
	@mkdir -p $(@D)
	cp $< $@

# synthesis of the patched RTL
$(eval $(call a1_sum_rule,synth,$(A1_TREE)/design.json $(A1_TREE_READ) $(A1_VIEWS) tools/tools.mk $(FLOW_SETTINGS),LANES=$(LANES)))
$(A1_NETLIST): $(A1_SUMS)/synth.sum
	@mkdir -p $(@D)
	cd $(A1_TREE) && $(A1_ENV) $(call synthesize,$(LANES),$(abspath $@),$(abspath $(@:.v=.log)))

# A1's synthesized netlist for sign-off: A0's synthesized netlist, in which the registers that
# the patch changes or adds come with their cones from the patched RTL's synthesis above. It
# reads no layout, so sign-off judges the ECO's spares against logic synthesized from the patch.
A1_SYNTH_ECO := $(A1_DIR)/synth_eco/wimble_chest.v
A1_SYNTH_ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(filter %.lib,$(A1_VIEWS))
.PHONY: a1-synth-eco
a1-synth-eco: $(A1_SYNTH_ECO)
$(eval $(call a1_sum_rule,synth_eco,$(NETLIST) $(A1_NETLIST) scripts/a1_synth.py scripts/netlist.py $(filter %.lib,$(A1_VIEWS))))
$(A1_SYNTH_ECO): $(A1_SUMS)/synth_eco.sum
	@mkdir -p $(@D)
	python3 scripts/a1_synth.py --a0-synth $(NETLIST) --a1-synth $(A1_NETLIST) \
	  $(addprefix --liberty ,$(A1_SYNTH_ECO_LIBERTY)) $@.tmp > $(@:.v=.log)
	mv $@.tmp $@

# layout
A1_FLOW_COMMON := flow/settings.tcl flow/load.tcl $(CONSTRAINTS) $(A1_VIEWS) tools/tools.mk $(wildcard tools/hooks/*.tcl) $(FLOW_SETTINGS)

$(eval $(call a1_sum_rule,eco,$(A0_DB) flow/a1_eco.tcl flow/parasitics.tcl $(A1_FLOW_COMMON)))
$(A1_FLOW)/eco.odb: $(A1_SUMS)/eco.sum
	FLOW_BUILD=$(A1_FLOW) A0_DB=$(A0_DB) $(call layout,flow/a1_eco.tcl,$(A1_FLOW)/a1_eco.log)

$(eval $(call a1_sum_rule,finish,$(A1_FLOW)/eco.odb flow/finish.tcl flow/picture.tcl flow/merge_gds.py $(A1_FLOW_COMMON)))
$(A1_FLOW)/finish.odb: $(A1_SUMS)/finish.sum
	FLOW_BUILD=$(A1_FLOW) FINISH_FROM=eco $(call layout,flow/finish.tcl,$(A1_FLOW)/finish.log)

# equivalence of A1's routed netlist with the patched RTL
# As for A0: the checker runs in the real folder with its inputs one folder below, the reference
# and the stage hints come from the patched tree, and scan_out is left out on both sides.
A1_EQUIV_DIR := $(shell realpath -m $(A1_DIR))/equiv
A1_EQUIV_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach view,$(filter %.lib,$(A1_VIEWS)),$(shell realpath -m $(view)))

$(A1_EQUIV_DIR)/in/stages/hints.lec: $(A1_SUMS)/synth.sum
	rm -rf $(A1_EQUIV_DIR)/in/stages && mkdir -p $(A1_EQUIV_DIR)/in
	cd $(A1_TREE) && $(A1_ENV) $(call synthesize,$(LANES),$(A1_EQUIV_DIR)/in/synth.v,$(A1_EQUIV_DIR)/synth.log,STAGES=$(A1_EQUIV_DIR)/in/stages)

$(A1_EQUIV_DIR)/in/ref.v: $(A1_SUMS)/synth.sum tools/equiv.mk
	@mkdir -p $(@D)
	cd $(A1_TREE) && $(call equivalence_reference,$(LANES),$(A1_EQUIV_LIBERTY),$(EQUIV_PORTS),$@,$(A1_EQUIV_DIR)/ref.log)

a1-equiv: $(A1_EQUIV_DIR)/in/stages/hints.lec $(A1_EQUIV_DIR)/in/ref.v $(A1_FLOW)/finish.odb scripts/drop_ports.py
	python3 scripts/drop_ports.py $(A1_FLOW)/final.v $(A1_EQUIV_DIR)/in/final.v $(addprefix --port ,$(EQUIV_PORTS))
	$(call equivalence_job,in/final.v,$(A1_EQUIV_LIBERTY),$(A1_EQUIV_DIR)/final.yaml)
	@status=0; ($(call prove_equivalence,$(A1_EQUIV_DIR),final.yaml,final.log)) || status=$$?; \
	$(call equivalence_verdict,$(A1_EQUIV_DIR)/final.log); \
	if [ $$status -ne 0 ]; then echo "EQUIV FAIL: $(A1_FLOW)/final.v, status $$status, see $(A1_EQUIV_DIR)/final.log"; exit 1; fi; \
	echo "EQUIV PASS: $(A1_FLOW)/final.v"

# The proof must find a wrong A1. This copy of final.v inverts the output buffer of dec_valid
# and passes only if the checker reports a difference. A wrong gate among the spares that the ECO
# wired is no good here: it changes registers that have no partner in the reference, and the
# checker then ends with no answer (exit 2) instead of a difference. So, on A1 built on r33, did
# the first NAND2 of the logic turned into a NOR2: no relation between the registers was found.
a1-equiv-bad: $(A1_EQUIV_DIR)/in/stages/hints.lec $(A1_EQUIV_DIR)/in/ref.v $(A1_FLOW)/finish.odb scripts/drop_ports.py scripts/invert_output.py
	@mkdir -p $(A1_EQUIV_DIR)
	python3 scripts/invert_output.py $(A1_FLOW)/final.v $(A1_EQUIV_DIR)/final_bad.v --port dec_valid
	python3 scripts/drop_ports.py $(A1_EQUIV_DIR)/final_bad.v $(A1_EQUIV_DIR)/in/final_bad.v $(addprefix --port ,$(EQUIV_PORTS))
	$(call equivalence_job,in/final_bad.v,$(A1_EQUIV_LIBERTY),$(A1_EQUIV_DIR)/final_bad.yaml)
	@status=0; ($(call prove_equivalence,$(A1_EQUIV_DIR),final_bad.yaml,final_bad.log)) || status=$$?; \
	$(call equivalence_verdict,$(A1_EQUIV_DIR)/final_bad.log); \
	test $$status -eq $(equivalence_differs)

# gate-level bench of A1
# Sign-off's A1 bench holds twelve runs and leaves out stalls, back_to_back and training, so those
# run here on A1's synthesized and routed netlists. The script runs the simulator through the tools'
# macro, with its own shell variables as the arguments.
include tools/sim.mk
A1_GATE_DIR := $(A1_DIR)/gate_bench
A1_GATE_RUNS := stalls back_to_back training
A1_GATE_BENCH = SIMULATE_NETLIST='$(call simulate_netlist,"$$files",$$top,"$$log",$$plusargs)' \
  bash scripts/a1_gate_bench.sh --cases $(A1_DIR)/cases $(addprefix --run ,$(A1_GATE_RUNS)) $(if $(filter 2,$(LANES)),--define WC_LANES=2)

.PHONY: a1-gate-bench a1-gate-bench-bad
a1-gate-bench: a1-cases $(A1_NETLIST) $(A1_FLOW)/finish.odb scripts/a1_gate_bench.sh tools/sim.mk
	$(A1_GATE_BENCH) --work $(A1_GATE_DIR) synth=$(A1_NETLIST) final=$(A1_FLOW)/final.v

# The bench must reject a wrong A1. This copy of final.v inverts the output buffer of dec_valid,
# and every run must end in the testbench's own failure.
a1-gate-bench-bad: a1-cases $(A1_FLOW)/finish.odb scripts/a1_gate_bench.sh scripts/invert_output.py tools/sim.mk
	@mkdir -p $(A1_GATE_DIR)_bad
	python3 scripts/invert_output.py $(A1_FLOW)/final.v $(A1_GATE_DIR)_bad/final_bad.v --port dec_valid
	$(A1_GATE_BENCH) --work $(A1_GATE_DIR)_bad --bad final_bad=$(A1_GATE_DIR)_bad/final_bad.v

# hand-off views of A1, as A0's, with the layout XOR against A0 beside them
A1_HANDOFF := $(A1_FLOW)/handoff
.PHONY: a1-views
$(eval $(call a1_sum_rule,views,$(A1_FLOW)/finish.odb flow/views.tcl flow/views_gds.py flow/parasitics.tcl $(A1_FLOW_COMMON)))

$(A1_HANDOFF)/wimble_chest.lef: $(A1_SUMS)/views.sum
	FLOW_BUILD=$(A1_FLOW) $(call layout,flow/views.tcl,$(A1_FLOW)/views.log)

$(A1_HANDOFF)/wimble_chest_%.lib: $(A1_SUMS)/views.sum
	FLOW_BUILD=$(A1_FLOW) VIEWS_CORNER=$* $(call layout,flow/views.tcl,$(A1_FLOW)/views_$*.log)

$(A1_HANDOFF)/ir.txt: $(A1_SUMS)/views.sum
	@mkdir -p $(@D)
	$(call ir_report,$(SIGNOFF_A1),$(A1_HANDOFF),ir)

$(A1_HANDOFF)/ir_120.txt: $(A1_SUMS)/views.sum
	@mkdir -p $(@D)
	$(call ir_report,$(SIGNOFF_A1_120),$(A1_HANDOFF),ir_120)

a1-views: $(A1_HANDOFF)/wimble_chest.lef $(foreach corner,$(HANDOFF_CORNERS),$(A1_HANDOFF)/wimble_chest_$(corner).lib) $(A1_HANDOFF)/ir.txt $(A1_HANDOFF)/ir_120.txt xor flow/views_check.tcl
	cp $(XOR_DIR)/xor.txt $(A1_HANDOFF)/xor.txt
	@status=0; FLOW_BUILD=$(A1_FLOW) VIEWS_DIR=$(A1_HANDOFF) $(call layout,flow/views_check.tcl,$(A1_FLOW)/views_check.log) || status=$$?; \
	grep '^VIEWS' $(A1_FLOW)/views_check.log; \
	grep -q '^VIEWS PASS: every view' $(A1_FLOW)/views_check.log && [ $$status -eq 0 ]
