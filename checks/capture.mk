# The capture pulse of stuck-at patterns on both levels at each corner, hold and setup by
# class (a report, not a check)

define capture_report
capture-pulse-$(1): $(FLAT_PREPARE)
	$$(call run_check,capture_pulse,$$(call flat_environment,$(1),constraints/$(TOP)_shift.sdc),$(CHECK_BUILD)/capture_pulse_$(1).log)
endef
$(foreach corner,$(CHECK_CORNERS),$(eval $(call capture_report,$(corner))))

capture-pulse: $(CHECK_CORNERS:%=capture-pulse-%)

capture-pulse $(CHECK_CORNERS:%=capture-pulse-%): THREADS = $(CHECK_THREADS)

.PHONY: capture-pulse $(CHECK_CORNERS:%=capture-pulse-%)
