# Tool commands of the flow: gatesyn for synthesis, laypnr for layout, eqcheck for
# equivalence. The Makefile names only the variables below.

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

# Versions go into every stage's hash, so a new tool redoes the stages that it runs.
SYNTHESIS_VERSION := $(shell $(SYNTHESIS_TOOL) --version 2>/dev/null)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell $(EQUIVALENCE_TOOL) --version 2>/dev/null)

# A failing step shows the end of its log.
show_log_on_failure = || { tail -n 30 $(1); exit 1; }

# $(call run_synthesis,log): tools/synth.tcl with the stage's environment
run_synthesis = $(SYNTHESIS_TOOL) tools/synth.tcl >$(1) 2>&1 $(call show_log_on_failure,$(1))

# $(call run_layout,script,log): one layout session; layout_command leaves the
# outcome to the caller
layout_command = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(1) >$(2) 2>&1
run_layout = $(call layout_command,$(1),$(2)) $(call show_log_on_failure,$(2))

# $(call draw_layout,script,log): a picture by OpenROAD, which reads the DEF, not laypnr's
# database
draw_layout = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(1) >$(2) 2>&1 \
  $(call show_log_on_failure,$(2))

# $(call write_reference,top,libraries,removed ports,output,sources)
write_reference = $(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(2)) \
  $(addprefix --remove-port ,$(3)) -o $(4) --findings $(4).findings $(5)

# $(call run_equivalence,folder,job,log): run in the real folder, inputs one folder
# below; only exit 0 is a proof
run_equivalence = cd $(1) && $(EQUIVALENCE_TOOL) --config $(2) >$(3) 2>&1 \
  $(call show_log_on_failure,$(3))

# The job of a level; make fills in its libraries and thread count
equivalence_job = tools/equiv/$(1).yaml

tools-check:
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(EQUIVALENCE_TOOL); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "$(SYNTHESIS_VERSION)"
	@echo "$(LAYOUT_VERSION)"
	@echo "$(EQUIVALENCE_VERSION)"

.PHONY: tools-check

# Warnings in the logs of a release run, by class and stage, against the tables in
# tools/README.rst. log-warnings-update writes a new build's counts there. The logs may
# come from another build folder (WARNINGS_BUILD), and what is written goes to BUILD.
WARNINGS_BUILD ?= $(BUILD)
WARNINGS_COUNT = python3 tools/log_warnings.py $(WARNINGS_BUILD)

log-warnings:
	@mkdir -p "$$(readlink -m $(BUILD))"
	$(WARNINGS_COUNT) --check tools/README.rst >$(BUILD)/log_warnings.rst

log-warnings-update:
	@mkdir -p "$$(readlink -m $(BUILD))"
	$(WARNINGS_COUNT) --update tools/README.rst >$(BUILD)/log_warnings.rst

# The count must fail on a log with a warning of no class, on a known message about
# something new, and on a missing log.
WARNINGS_CASE = $(BUILD)/log_warnings_case
WARNINGS_CASE_LOG = $(TOP)/cts.log

log-warnings-case:
	@mkdir -p $(WARNINGS_CASE)
	cp $(WARNINGS_BUILD)/$(WARNINGS_CASE_LOG) $(WARNINGS_CASE)/cts.log
	echo '[WARNING STA-0000] a message that no class names' >>$(WARNINGS_CASE)/cts.log
	echo '[WARNING CTS-0928] By the timer the registers of core_clk lie 131.0 ps apart. That fails -max_skew.' \
	  >>$(WARNINGS_CASE)/cts.log
	@if $(WARNINGS_COUNT) --log $(WARNINGS_CASE_LOG)=$(WARNINGS_CASE)/cts.log >/dev/null 2>$(WARNINGS_CASE)/unknown.txt; then \
	  echo "the warning count passed a log with two unknown warnings"; exit 1; \
	fi
	@cat $(WARNINGS_CASE)/unknown.txt
	@test "$$(grep -c 'a warning of no class' $(WARNINGS_CASE)/unknown.txt)" = 2
	@if $(WARNINGS_COUNT) --log $(WARNINGS_CASE_LOG)=$(WARNINGS_CASE)/absent.log >/dev/null 2>$(WARNINGS_CASE)/missing.txt; then \
	  echo "the warning count passed a missing log"; exit 1; \
	fi
	@cat $(WARNINGS_CASE)/missing.txt
	@grep -q '^LOG WARNINGS FAIL: missing log: $(WARNINGS_CASE_LOG)$$' $(WARNINGS_CASE)/missing.txt
	@echo "the warning count failed both cases, as it must"

.PHONY: log-warnings log-warnings-update log-warnings-case
