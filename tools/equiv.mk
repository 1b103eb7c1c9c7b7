# Equivalence of a routed netlist with the RTL, for the Makefile's equiv targets
#
# This stays out of tools.mk, whose checksum every layout stage takes, so that a change here
# reruns no layout.

equivalence_comma := ,
equivalence_space := $(subst ,, )
equivalence_list = [$(subst $(equivalence_space),$(equivalence_comma)$(equivalence_space),$(strip $(foreach item,$(1),'$(item)')))]

# reference: $(call equivalence_reference,LANES,Liberty files,ports left out,reference,log)
# The reference is the RTL in word-level cells, with the SRAMs and the clock-gate cells as boxes.
equivalence_reference = $(GATESYN) ref --top wimble_chest -G LANES=$(1) $(addprefix --lib ,$(2)) \
  $(addprefix --remove-port ,$(3)) --findings $(4).findings -o $(4) $(RTL) > $(5) 2>&1

# job: $(call equivalence_job,netlist,Liberty files,job file); the netlist path counts from the
# folder of the job, one folder below it
equivalence_job = sed -e "s|@NETLIST@|$(1)|" -e "s|@LIBERTY@|$(call equivalence_list,$(2))|" \
  -e "s|@REPORT@|$(basename $(notdir $(3))).json|" tools/equiv.yaml.in > $(3)

# proof: $(call prove_equivalence,folder,job file,log) ends with 0 for equal designs, 1 for a
# difference and anything else where there is no answer. eqcheck refuses a path through a
# symbolic link and inputs in the folder it runs in.
prove_equivalence = cd $(1) && timeout 1500 $(call equivalence,$(2),$(3))
equivalence_differs := 1

# the verdict line of a log
equivalence_verdict = grep -h -m 1 'Verdict:' $(1)
