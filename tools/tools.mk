# Tools of the wimble_chest flow. The Makefile names only the variables below.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# synthesis: $(call synthesize,LANES,netlist,log[,extra words])
SYNTH_SCRIPT := tools/synth.tcl
synthesize = $(GATESYN) $(SYNTH_SCRIPT) LANES=$(1) NETLIST=$(2) $(4) > $(3) 2>&1

# layout: $(call layout,script,log); every stage script runs from the root and exits on its own
layout = $(LAYPNR) -exit $(1) > $(2) 2>&1

# four-state simulation: $(call simulate,file list,top,seed,log)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# equivalence: $(call equivalence,job file,log); the job and its inputs lie below the folder it runs in
equivalence = $(EQCHECK) --config $(1) > $(2) 2>&1

# hooks: scripts that the layout stages run at fixed points
export FLOW_HOOKS := tools/hooks

# versions, for the tools' README
tool_versions = $(GATESYN) --version; $(LAYPNR) -version; $(POPPY) --version; $(EQCHECK) --version
