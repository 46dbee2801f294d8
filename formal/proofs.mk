# Proofs on the lane's receive path, for mutants that no bench at the ports can tell apart

FORMAL := $(BUILD)/formal
PROOFS := reset_low_run rx_lane_reset
PROOF_COVERS := rx_lane_reset

# Mutant copies and known faults, made from the RTL by the scripts in tests/cases
# $(call edited_copy,source,sed script): the recipe of one copy
define edited_copy
	@mkdir -p $(@D)
	sed -f $(2) $(1) >$@.new
	@if cmp -s $(1) $@.new; then echo "$(2) changed nothing in $(1)"; exit 1; fi
	mv $@.new $@
endef

$(FORMAL)/mutants/lphy_rx_lane_mutant.sv: rtl/pair/lphy_rx_lane.sv tests/cases/mutant_rx_typed_valid_reset.sed
	$(call edited_copy,$<,$(word 2,$^))

$(FORMAL)/cases/lphy_reset_synchronizer_one_stage.sv: rtl/common/lphy_reset_synchronizer.sv \
  tests/cases/reset_synchronizer_one_stage.sed
	$(call edited_copy,$<,$(word 2,$^))

FORMAL_INPUTS := $(FORMAL)/mutants/lphy_rx_lane_mutant.sv $(FORMAL)/cases/lphy_reset_synchronizer_one_stage.sv

# Each proof must pass, its cover must be reached, and the same proof on its known fault must fail.
proofs: $(FORMAL_INPUTS)
	@for proof in $(PROOFS); do \
	  start=$$(date +%s); \
	  (cd formal && sby -f -d ../$(FORMAL)/$$proof $$proof.sby proof) >$(FORMAL)/$$proof.log 2>&1 \
	    || { tail -n 20 $(FORMAL)/$$proof.log; echo "PROOF FAIL $$proof"; exit 1; }; \
	  echo "PROOF PASS $$proof in $$(($$(date +%s) - start)) s"; \
	done
	@for proof in $(PROOF_COVERS); do \
	  (cd formal && sby -f -d ../$(FORMAL)/$${proof}_cover $$proof.sby cover) >$(FORMAL)/$${proof}_cover.log 2>&1 \
	    || { tail -n 20 $(FORMAL)/$${proof}_cover.log; echo "PROOF FAIL $$proof cover"; exit 1; }; \
	  grep -m 1 'reached cover' $(FORMAL)/$${proof}_cover.log; \
	done

proof-cases: $(FORMAL_INPUTS)
	@for proof in $(PROOFS); do \
	  if (cd formal && sby -f -d ../$(FORMAL)/$${proof}_case $$proof.sby known_fault) >$(FORMAL)/$${proof}_case.log 2>&1; then \
	    echo "$$proof passed its known fault"; exit 1; \
	  fi; \
	  grep -q 'DONE (FAIL' $(FORMAL)/$${proof}_case.log || { tail -n 20 $(FORMAL)/$${proof}_case.log; exit 1; }; \
	  grep -m 1 'failed assertion' $(FORMAL)/$${proof}_case.log; \
	  echo "$$proof failed its known fault, as it must"; \
	done

.PHONY: proofs proof-cases
