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

$(FORMAL)/cases/lphy_elastic_buffer_never_full.sv: rtl/pair/lphy_elastic_buffer.sv tests/cases/elastic_buffer_never_full.sed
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

# Bounded check that the elastic buffer's read side never stands at entry 17 while that
# entry's write is selected, at both phases of two clocks of one period. Each task takes
# 25 minutes or more, and the known fault must fail within the same depth.
ENTRY_WINDOW_TASKS := coincident half_period

proof-entry-window: $(FORMAL)/cases/lphy_elastic_buffer_never_full.sv
	@for task in $(ENTRY_WINDOW_TASKS); do \
	  start=$$(date +%s); \
	  (cd formal && sby -f -d ../$(FORMAL)/entry_write_window_$$task entry_write_window.sby $$task) \
	    >$(FORMAL)/entry_write_window_$$task.log 2>&1 \
	    || { tail -n 20 $(FORMAL)/entry_write_window_$$task.log; echo "PROOF FAIL entry_write_window $$task"; exit 1; }; \
	  echo "PROOF PASS entry_write_window $$task in $$(($$(date +%s) - start)) s"; \
	done
	@if (cd formal && sby -f -d ../$(FORMAL)/entry_write_window_case entry_write_window.sby known_fault) \
	    >$(FORMAL)/entry_write_window_case.log 2>&1; then \
	  echo "entry_write_window passed its known fault"; exit 1; \
	fi
	@grep -m 1 'failed assertion' $(FORMAL)/entry_write_window_case.log
	@echo "entry_write_window failed its known fault, as it must"

.PHONY: proofs proof-cases proof-entry-window
