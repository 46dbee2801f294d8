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
