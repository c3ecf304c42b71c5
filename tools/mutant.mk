# Mutant equivalence for the Makefile
# Needs BUILD, FORCE and the stamp function from the Makefile, and PLATFORM_DIR from tools/flow.mk.

MUTANT_DIR := $(BUILD)/mutant91
MUTANT_THREADS ?= 2
MUTANT_WALL ?= 3600
MUTANT_RTL := $(wildcard rtl/*.sv)
MUTANT_TOOLS := tools/mutant_equiv.sh tools/mutant_equiv.sv
mutant_equiv = PLATFORM_DIR=$(PLATFORM_DIR) MUTANT_THREADS=$(MUTANT_THREADS) MUTANT_WALL=$(MUTANT_WALL) \
	bash tools/mutant_equiv.sh

# Mutations of ttp_history.sv
# 91 and 109 are drawn as sign-off's mutant run drew them, and restart is written here.
# 91 (survived): during reset, slot 0's mask takes the layer bit instead of clearing.
# 109 (caught): slot 29 restarts on a layer that is not the first one of its bin.
# restart: slot 0's mask keeps its old bits when the bin's first layer restarts it.
MUTANT_91_EDIT := 137s/mask\[s\] <= '0;/mask[s] <= s == 0 ? mask[s] | layer_bit : '0;/
MUTANT_109_EDIT := 140s/if (layer_valid \&\& layer_first \&\& /if ((s == 29 ? !(layer_valid \&\& layer_first) : layer_valid \&\& layer_first) \&\& /
MUTANT_restart_EDIT := 142s/mask\[s\] <= layer_bit;/mask[s] <= s == 0 ? mask[s] | layer_bit : layer_bit;/

# Copy the RTL and apply one mutation: name
define mutant_copy
$(MUTANT_DIR)/rtl_$(1).sha: FORCE
	$$(call stamp,$(MUTANT_RTL) tools/mutant.mk)

$(MUTANT_DIR)/rtl_$(1)/ttp_history.sv: $(MUTANT_DIR)/rtl_$(1).sha
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@cp $(MUTANT_RTL) $$(@D)/
	@sed -i "$$(MUTANT_$(1)_EDIT)" $$@
	@if cmp -s rtl/ttp_history.sv $$@; then echo "mutant $(1): the edit matched nothing"; rm -f $$@; exit 1; fi
	@diff rtl/ttp_history.sv $$@ | sed -n 's/^> *\(.*\)/mutant $(1): \1/p'
endef
$(eval $(call mutant_copy,91))
$(eval $(call mutant_copy,109))
$(eval $(call mutant_copy,restart))

# Prove mutant 91 in two jobs
# The history job compares every output of ttp_history but slot 0's mask. The readers job gives
# ttp_accept and ttp_readout slot 0's written flag and mask from ttp_history, and the history's other
# outputs from free inputs.
$(MUTANT_DIR)/91/%/report.json: $(MUTANT_DIR)/rtl_91/ttp_history.sv $(MUTANT_RTL) $(MUTANT_TOOLS)
	@$(mutant_equiv) mutant_equiv_$* $(MUTANT_DIR)/rtl_91 $(@D)

mutant-91: $(MUTANT_DIR)/91/history/report.json $(MUTANT_DIR)/91/readers/report.json
	@echo "mutant-91: equivalent in both jobs"

# Run each job on a mutation that it must tell apart: job, mutation
# Only exit 1 with its verdict counts, since exit 2 is no answer.
define mutant_fault
@$(mutant_equiv) mutant_equiv_$(1) $(MUTANT_DIR)/rtl_$(2) $(MUTANT_DIR)/$(2)/$(1); status=$$?; \
	if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $(MUTANT_DIR)/$(2)/$(1)/run.log; then \
		echo "mutant-91-fault: the $(1) job tells $(2) apart"; \
	else \
		echo "mutant-91-fault: FAIL, the $(1) job gave exit $$status on $(2), where 1 was expected"; exit 1; \
	fi
endef

mutant-91-fault: $(MUTANT_DIR)/rtl_109/ttp_history.sv $(MUTANT_DIR)/rtl_restart/ttp_history.sv
	$(call mutant_fault,history,109)
	$(call mutant_fault,readers,restart)

.PHONY: mutant-91 mutant-91-fault
