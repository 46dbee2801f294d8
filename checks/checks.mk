# The project's own checks of the targets that sign-off does not measure

# The routed databases, or with place the placed ones and estimated parasitics, until
# routed ones exist
CHECK_STAGE ?= final
CHECK_BUILD := $(BUILD)/own_checks
CHECK_THREADS := 2
CHECK_CORNERS := SS FF
CHECK_MODES := func shift

# $(call check_environment,design,constraints,corner): what a check script reads
check_environment = DESIGN=$(1) SDC_FILE=$(2) CORNER=$(3) CHECK_STAGE=$(CHECK_STAGE) \
  BUILD_DIR=$(BUILD) CHECK_DIR=$(CHECK_BUILD) REPORTS=$(CHECK_BUILD)/reports

# Both levels read as one design take the SRAM's own view, not the partition's.
flat_environment = $(call check_environment,$(TOP),$(2),$(1)) PARTITION=$(PAIR) \
  MACRO_LIBS_$(1)="$(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib"

# $(call run_check,script,environment,log): the items and the verdict on the terminal,
# and the check's own status
define run_check
	@mkdir -p $(CHECK_BUILD)
	@status=0; $(2) $(call layout_command,checks/$(1).tcl,$(3)) || status=$$?; \
	grep -E '^(pass|FAIL|info|PASS|case)' $(3) || tail -n 20 $(3); \
	exit $$status
endef

# Placed levels get their parasitics estimated first.
ifeq ($(CHECK_STAGE),place)
FLAT_PREPARE := own-check-placed-parasitics
else
FLAT_PREPARE :=
endif

own-check-placed-parasitics:
	$(call run_check,placed_parasitics,$(call check_environment,$(PAIR),$(SDC_$(PAIR)),SS),$(CHECK_BUILD)/parasitics_$(PAIR).log)
	$(call run_check,placed_parasitics,$(call check_environment,$(TOP),$(SDC_$(TOP)),SS) \
	  MACRO_LIBS_SS="$(MACRO_LIBS_$(TOP)_SS)",$(CHECK_BUILD)/parasitics_$(TOP).log)

# Checks of the partition at each corner, and of both levels together
define corner_checks
own-check-rx-$(1):
	$$(call run_check,rx_capture,$$(call check_environment,$(PAIR),$(SDC_$(PAIR)),$(1)),$(CHECK_BUILD)/rx_capture_$(1).log)

own-check-tx-$(1):
	$$(call run_check,tx_window,$$(call check_environment,$(PAIR),$(SDC_$(PAIR)),$(1)),$(CHECK_BUILD)/tx_window_$(1).log)

own-check-core-partition-$(1):
	$$(call run_check,core_clock,$$(call check_environment,$(PAIR),$(SDC_$(PAIR)),$(1)),$(CHECK_BUILD)/core_clock_partition_$(1).log)

own-check-core-levels-$(1): $(FLAT_PREPARE)
	$$(call run_check,core_clock,$$(call flat_environment,$(1),$(SDC_$(TOP))),$(CHECK_BUILD)/core_clock_levels_$(1).log)

OWN_CHECKS += own-check-rx-$(1) own-check-tx-$(1) own-check-core-partition-$(1) own-check-core-levels-$(1)
endef

define flat_check
own-check-flat-$(1)-$(2): $(FLAT_PREPARE)
	$$(call run_check,flat_timing,$$(call flat_environment,$(2),constraints/$(TOP)_$(1).sdc) MODE=$(1),$(CHECK_BUILD)/flat_$(1)_$(2).log)

OWN_CHECKS += own-check-flat-$(1)-$(2)
endef

# rx_clk insertion over every sink of each lane, on both levels together
define rx_clock_check
own-check-rx-clock-$(1):
	$$(call run_check,rx_clock,$$(call flat_environment,$(1),$(SDC_$(TOP))),$(CHECK_BUILD)/rx_clock_$(1).log)

OWN_CHECKS += own-check-rx-clock-$(1)
endef

OWN_CHECKS :=
$(foreach corner,$(CHECK_CORNERS),$(eval $(call corner_checks,$(corner))))
$(foreach corner,$(CHECK_CORNERS),$(eval $(call rx_clock_check,$(corner))))
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_check,$(mode),$(corner)))))

# Shift mode's timed endpoints with the default arcs and with the conditional arcs alone
define shift_arcs_check
own-check-shift-arcs-$(1): $(FLAT_PREPARE)
	$$(call run_check,shift_arcs,$$(call flat_environment,$(1),constraints/$(TOP)_shift.sdc) MODE=shift,$(CHECK_BUILD)/shift_arcs_$(1).log)

OWN_CHECKS += own-check-shift-arcs-$(1)
endef
$(foreach corner,$(CHECK_CORNERS),$(eval $(call shift_arcs_check,$(corner))))

# scan_en to every scan flop and clock gate, which the shift timing's conditional checks
# rest on
own-check-scan-enable:
	$(call run_check,scan_enable,$(call flat_environment,SS,constraints/$(TOP)_shift.sdc),$(CHECK_BUILD)/scan_enable.log)

OWN_CHECKS += own-check-scan-enable

own-check-area-partition:
	$(call run_check,area,$(call check_environment,$(PAIR),$(SDC_$(PAIR)),SS),$(CHECK_BUILD)/area_$(PAIR).log)

own-check-area-top:
	$(call run_check,area,$(call check_environment,$(TOP),$(SDC_$(TOP)),SS) PARTITION=$(PAIR),$(CHECK_BUILD)/area_$(TOP).log)

OWN_CHECKS += own-check-area-partition own-check-area-top

# Transmit outputs through the partition's view and flat, at both corners, and the
# view's error against flat on each (a report, not a check)
define tx_outputs_report
tx-outputs-$(1):
	$$(call run_check,tx_outputs,$$(call check_environment,$(TOP),$(SDC_$(TOP)),$(1)) \
	  MACRO_LIBS_$(1)="$$(MACRO_LIBS_$(TOP)_$(1))" VIEW=hierarchical,$(CHECK_BUILD)/tx_outputs_hierarchical_$(1).log)
	$$(call run_check,tx_outputs,$$(call flat_environment,$(1),$(SDC_$(TOP))) VIEW=flat,$(CHECK_BUILD)/tx_outputs_flat_$(1).log)
endef
$(foreach corner,$(CHECK_CORNERS),$(eval $(call tx_outputs_report,$(corner))))

tx-outputs: $(CHECK_CORNERS:%=tx-outputs-%)
	@for corner in $(CHECK_CORNERS); do \
	  join -t "$$(printf '\t')" <(tail -n +2 $(CHECK_BUILD)/tx_outputs_hierarchical_$$corner.tsv | sort) \
	    <(tail -n +2 $(CHECK_BUILD)/tx_outputs_flat_$$corner.tsv | sort) | \
	  awk -F '\t' -v corner=$$corner '{ error = $$2 - $$3; if (NR == 1 || error > worst) { worst = error; port = $$1 } \
	    if (NR == 1 || error < least) least = error; count++ } \
	    END { printf "%s: %d outputs, view minus flat %.1f to %.1f ps, largest on %s\n", corner, count, least, worst, port }'; \
	done

.PHONY: tx-outputs $(CHECK_CORNERS:%=tx-outputs-%)

# Every check runs, even after one has failed, and the last line counts them.
own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if ! $(MAKE) --no-print-directory $$check; then \
	    failed=$$((failed + 1)); echo "$$check FAILED"; \
	  fi; \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) fail"; \
	test $$failed -eq 0

# Known faults
# Each case puts a fault into the design that its check reads, and the check must fail
# with a line that only that fault gives. Its reports go to a folder of their own, so
# that they do not replace those of the checks.
# $(call expect_failure,check,case,environment,log,line after FAIL)
define expect_failure
	@mkdir -p $(CHECK_BUILD)
	@if $(3) REPORTS=$(CHECK_BUILD)/case_reports CHECK_CASE=$(2) $(call layout_command,checks/$(1).tcl,$(4)); then \
	  echo "the check $(1) passed $(2)"; exit 1; \
	fi
	@grep -E '^FAIL  $(5)' $(4)
	@echo "the check $(1) failed $(2), as it must"
endef

own-check-case-rx:
	$(call expect_failure,rx_capture,tests/cases/rx_capture_lane_without_registers.tcl,$(call check_environment,$(PAIR),$(SDC_$(PAIR)),SS),$(CHECK_BUILD)/case_rx_capture.log,lane_2 )

own-check-case-tx:
	$(call expect_failure,tx_window,tests/cases/tx_window_slow_data_pin.tcl,$(call check_environment,$(PAIR),$(SDC_$(PAIR)),SS),$(CHECK_BUILD)/case_tx_window.log,lane_1/window .*phy_tx_valid_1 trails)

own-check-case-core:
	$(call expect_failure,core_clock,tests/cases/core_clock_without_clock.tcl,$(call check_environment,$(PAIR),$(SDC_$(PAIR)),SS),$(CHECK_BUILD)/case_core_clock.log,core_clk in the partition at SS: no clock)

own-check-case-core-levels:
	$(call expect_failure,core_clock,tests/cases/core_clock_register_unclocked.tcl,$(call flat_environment,SS,$(SDC_$(TOP))),$(CHECK_BUILD)/case_core_clock_levels.log,core_clk across levels at SS: .*does not reach [0-9]+ sinks)

own-check-case-area:
	$(call expect_failure,area,tests/cases/area_all_slvt.tcl,$(call check_environment,$(PAIR),$(SDC_$(PAIR)),SS),$(CHECK_BUILD)/case_area.log,slvt_share )

own-check-case-flat: $(FLAT_PREPARE)
	$(call expect_failure,flat_timing,tests/cases/flat_timing_slow_boundary_net.tcl,$(call flat_environment,SS,$(SDC_$(TOP))) MODE=func,$(CHECK_BUILD)/case_flat_timing.log,setup/boundary .* to u_pair_3/)

own-check-case-flat-shift: $(FLAT_PREPARE)
	$(call expect_failure,flat_timing,tests/cases/capture_enable_low.tcl,$(call flat_environment,FF,constraints/$(TOP)_shift.sdc) MODE=shift,$(CHECK_BUILD)/case_flat_timing_shift.log,hold .* to u_pair_4/u_rx_lane_0\.capture_data\[34\]\$$_DFF_P_/D)

own-check-case-shift-arcs: $(FLAT_PREPARE)
	$(call expect_failure,shift_arcs,tests/cases/capture_enable_low.tcl,$(call flat_environment,SS,constraints/$(TOP)_shift.sdc) MODE=shift,$(CHECK_BUILD)/case_shift_arcs.log,checks_changed .*SDFH SI pins)

own-check-case-rx-clock:
	$(call expect_failure,rx_clock,tests/cases/rx_clock_slow_entry_gate.tcl,$(call flat_environment,SS,$(SDC_$(TOP))),$(CHECK_BUILD)/case_rx_clock.log,lane_11/insertion .* u_pair_5/u_buffer_1\.g_entry\[7\]\.)

own-check-case-scan-enable:
	$(call expect_failure,scan_enable,tests/cases/scan_enable_capture_moved.tcl,$(call flat_environment,SS,constraints/$(TOP)_shift.sdc),$(CHECK_BUILD)/case_scan_enable.log,scan_enable .*u_pair_4/u_rx_lane_0\.capture_data\[34\])

OWN_CHECK_CASES := own-check-case-rx own-check-case-tx own-check-case-core own-check-case-core-levels own-check-case-area own-check-case-flat
OWN_CHECK_CASES += own-check-case-rx-clock own-check-case-scan-enable own-check-case-flat-shift \
  own-check-case-shift-arcs

own-check-cases: $(OWN_CHECK_CASES)

$(OWN_CHECKS) $(OWN_CHECK_CASES) own-checks own-check-cases own-check-placed-parasitics: THREADS = $(CHECK_THREADS)

.PHONY: $(OWN_CHECKS) $(OWN_CHECK_CASES) own-checks own-check-cases own-check-placed-parasitics

# The capture pulse report
include checks/capture.mk
