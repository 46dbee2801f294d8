# rugby-lphy implementation flow
#
# Both levels, the partition lphy_lane_pair and the top rugby_lphy, pass through the
# same stages, one script each. Every stage reads the result of the one before and
# writes its own under build/LEVEL/, with a DEF beside each database:
#
#   synth      RTL                -> synth.v         tools/synth.tcl
#   floorplan  synth.v            -> floorplan.odb   flow/LEVEL/floorplan.tcl
#   pdn        floorplan.odb      -> pdn.odb         flow/LEVEL/pdn.tcl
#   place      pdn.odb            -> place.odb       flow/LEVEL/place.tcl
#   cts        place.odb          -> cts.odb         flow/LEVEL/cts.tcl
#   grt        cts.odb            -> grt.odb         flow/LEVEL/grt.tcl
#   route      grt.odb            -> route.odb       flow/LEVEL/route.tcl
#   eco        route.odb          -> eco.odb         flow/rugby_lphy/eco.tcl (the top only)
#   final      route.odb, eco.odb -> final.odb       flow/LEVEL/final.tcl (fill, netlist, SPEF)
#   gds        final.def          -> final.gds       flow/common/merge_gds.py
#   views      final.odb          -> views/          abstract LEF and Liberty for SS, TT, FF
#
# A layout script finds in its environment DESIGN, INPUT (the netlist or database
# before it), OUTPUT (its database), SDC_FILE, REPORTS (a folder for reports),
# PLATFORM_DIR, and at the top MACRO_LEFS and MACRO_LIBS_SS, _TT and _FF, which name the
# partition's views and the SRAM. It sources flow/LEVEL/settings.tcl and
# flow/common/stage.tcl itself. The top's stages wait for the partition's views.
#
# A stage is redone only when the content of what it reads changes: its inputs,
# scripts, settings, constraints, the tool's version and THREADS are hashed into
# build/LEVEL/stamps/STAGE, which is rewritten only when the hash differs.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
# One tool session at a time, so that THREADS bounds the whole run
.NOTPARALLEL:

# The placer and router give a different layout for each thread count, which the stamps
# therefore hold; the recorded layouts (runs 09 on) were built at eight.
THREADS ?= 8
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR
# The constraints source the SDC procedures of sign-off from here.
SIGNOFF_DIR ?= /opt/signoff

include tools/flow.mk

BUILD := build
PAIR := lphy_lane_pair
TOP := rugby_lphy
LEVELS := $(PAIR) $(TOP)

# Sources and constraints
RTL_$(PAIR) := rtl/lphy_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/pair/*.sv))
RTL_$(TOP) := $(RTL_$(PAIR)) $(sort $(wildcard rtl/top/*.sv))
BLACKBOXES_$(PAIR) :=
BLACKBOXES_$(TOP) := $(PAIR)
SDC_$(PAIR) ?= constraints/$(PAIR)_func.sdc
SDC_$(TOP) ?= constraints/$(TOP)_func.sdc
# The stages after placement time the shift mode too, from the file beside SDC_LEVEL.
SHIFT_SDC_$(PAIR) := $(SDC_$(PAIR):_func.sdc=_shift.sdc)
SHIFT_SDC_$(TOP) := $(SDC_$(TOP):_func.sdc=_shift.sdc)

# Library lists come from the flow's own platform file.
liberty_of = $(shell echo 'source flow/common/platform.tcl; puts [corner_liberty $(1)]' | tclsh)
CORNERS := SS TT FF
SRAM := fakeregfile_64x64

# Macros: none in the partition; at the top, the partition's views and the SRAM
VIEWS := $(BUILD)/$(PAIR)/views
PAIR_VIEWS := $(VIEWS)/$(PAIR).lef $(foreach corner,$(CORNERS),$(VIEWS)/$(PAIR)_$(corner).lib)
MACRO_LEFS_$(PAIR) :=
MACRO_LEFS_$(TOP) := $(VIEWS)/$(PAIR).lef $(PLATFORM_DIR)/lef/$(SRAM).lef
# The SRAM has one view only, typical, which stands for every corner.
$(foreach corner,$(CORNERS),$(eval MACRO_LIBS_$(PAIR)_$(corner) :=))
$(foreach corner,$(CORNERS),$(eval MACRO_LIBS_$(TOP)_$(corner) := \
  $(VIEWS)/$(PAIR)_$(corner).lib $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib))
MACRO_DEPS_$(PAIR) :=
MACRO_DEPS_$(TOP) := $(PAIR_VIEWS)

# Layouts that the GDS takes in: the partition's at the top. The SRAM has no layout in
# the kit and stays an empty cell of its own name.
MACRO_GDS_$(PAIR) :=
MACRO_GDS_$(TOP) := $(BUILD)/$(PAIR)/final.gds
MACRO_GDS_DEPS_$(PAIR) :=
MACRO_GDS_DEPS_$(TOP) := $(MACRO_GDS_$(TOP))

# $(call merge_gds,log): the cells' layouts under the routed DEF, by KLayout
merge_gds = QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/merge_gds.py >$(1) 2>&1 \
  $(call show_log_on_failure,$(1))

# Synthesis of the top keeps the partition as a black box and reads the SRAM alone.
SYNTH_LIBS_$(PAIR) :=
SYNTH_LIBS_$(TOP) := $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib
SYNTH_LEFS_$(PAIR) :=
SYNTH_LEFS_$(TOP) := $(PLATFORM_DIR)/lef/$(SRAM).lef

COMMON := flow/common/platform.tcl flow/common/stage.tcl
PICTURE_$(PAIR) := flow/common/picture.tcl
PICTURE_$(TOP) := flow/$(TOP)/picture.tcl
LAYOUT_COMMON := $(COMMON) flow/common/scan_swap.tcl flow/common/scan_stitch.tcl

# $(call content_stamp,files,values): the hash of the files' content and the values,
# written only when it differs from the one in the stamp
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } | sha256sum | cut -d ' ' -f 1 >$@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# build/ is a link in a developer's checkout and absent in CI.
$(BUILD)/.made:
	@mkdir -p "$$(readlink -m $(BUILD))"
	@touch $@

FORCE:

# $(call layout_environment,level,input,output): what a layout script reads
layout_environment = DESIGN=$(1) INPUT=$(2) OUTPUT=$(3) SDC_FILE=$(SDC_$(1)) \
  REPORTS=$(BUILD)/$(1)/reports MACRO_LEFS="$(MACRO_LEFS_$(1))" \
  MACRO_LIBS_SS="$(MACRO_LIBS_$(1)_SS)" MACRO_LIBS_TT="$(MACRO_LIBS_$(1)_TT)" \
  MACRO_LIBS_FF="$(MACRO_LIBS_$(1)_FF)"

# $(call level_scripts,level,stage): the stage's script and the level's other files,
# settings among them, but not the other stages' scripts
STAGE_SCRIPTS := floorplan pdn place cts grt route eco final
level_scripts = flow/$(1)/$(2).tcl $(filter-out $(STAGE_SCRIPTS:%=flow/$(1)/%.tcl),$(wildcard flow/$(1)/*.tcl))

# $(call later_stage,level,stage,previous stage): a layout stage after placement, which
# reads the database of the stage before it
define later_stage_rules
$(BUILD)/$(1)/stamps/$(2): $(BUILD)/$(1)/$(3).odb $(SDC_$(1)) $(SHIFT_SDC_$(1)) $(call level_scripts,$(1),$(2)) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) $(LAYOUT_COMMON) \
	  $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)_SS) $(MACRO_LIBS_$(1)_FF),$(1) $(THREADS) $(LAYOUT_VERSION))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2)
	@echo "$(2) of $(1)"
	$(call layout_environment,$(1),$(BUILD)/$(1)/$(3).odb,$$@) \
	  $$(call run_layout,flow/$(1)/$(2).tcl,$(BUILD)/$(1)/$(2).log)
endef
later_stage = $(eval $(call later_stage_rules,$(1),$(2),$(3)))

# The top has an ECO stage on its routed database before fill.
FINAL_INPUT_$(PAIR) := route
FINAL_INPUT_$(TOP) := eco

# Stages of one level
define level_rules
$(BUILD)/$(1)/stamps/synth: $(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl flow/common/platform.tcl FORCE | $(BUILD)/.made
	$$(call content_stamp,$(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl flow/common/platform.tcl \
	  $(SYNTH_LIBS_$(1)) $(SYNTH_LEFS_$(1)),$(1) $(BLACKBOXES_$(1)) $(THREADS) $(SYNTHESIS_VERSION))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth
	@mkdir -p $(BUILD)/$(1)/reports
	@echo "synthesis of $(1)"
	@rm -rf $(BUILD)/$(1)/synth_stages
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) RTL_FILES="$(RTL_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
	  SDC_FILE=$(SDC_$(1)) SDC_DIR=$(SIGNOFF_DIR) THREADS=$(THREADS) \
	  MACRO_LIBS="$(SYNTH_LIBS_$(1))" MACRO_LEFS="$(SYNTH_LEFS_$(1))" \
	  $$(call run_synthesis,$(BUILD)/$(1)/synth.log)

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/synth.v $(MACRO_DEPS_$(1)) $(call level_scripts,$(1),floorplan) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) $(LAYOUT_COMMON) \
	  $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)_SS),$(1) $(THREADS) $(LAYOUT_VERSION))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	@echo "floorplan of $(1)"
	$(call layout_environment,$(1),$(BUILD)/$(1)/synth.v,$$@) \
	  $$(call run_layout,flow/$(1)/floorplan.tcl,$(BUILD)/$(1)/floorplan.log)

$(BUILD)/$(1)/stamps/pdn: $(BUILD)/$(1)/floorplan.odb $(call level_scripts,$(1),pdn) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) $(LAYOUT_COMMON) \
	  $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)_SS),$(1) $(THREADS) $(LAYOUT_VERSION))

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/stamps/pdn
	@echo "power grid of $(1)"
	$(call layout_environment,$(1),$(BUILD)/$(1)/floorplan.odb,$$@) \
	  $$(call run_layout,flow/$(1)/pdn.tcl,$(BUILD)/$(1)/pdn.log)

$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/pdn.odb $(SDC_$(1)) $(call level_scripts,$(1),place) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) $(LAYOUT_COMMON) \
	  $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)_SS),$(1) $(THREADS) $(LAYOUT_VERSION))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/stamps/place
	@echo "placement of $(1)"
	$(call layout_environment,$(1),$(BUILD)/$(1)/pdn.odb,$$@) \
	  $$(call run_layout,flow/$(1)/place.tcl,$(BUILD)/$(1)/place.log)
	@cat $(BUILD)/$(1)/reports/place_wns.rpt

$(call later_stage,$(1),cts,place)
$(call later_stage,$(1),grt,cts)
$(call later_stage,$(1),route,grt)
$(call later_stage,$(1),final,$(FINAL_INPUT_$(1)))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/common/merge_gds.py $(MACRO_GDS_DEPS_$(1))
	@echo "GDS of $(1)"
	DEF=$(BUILD)/$(1)/final.def OUTPUT=$$@ MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  MACRO_GDS="$(MACRO_GDS_$(1))" $$(call merge_gds,$(BUILD)/$(1)/gds.log)

$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb $(PICTURE_$(1))
	INPUT=$(BUILD)/$(1)/place.def OUTPUT=$$@ MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	  $$(call draw_layout,$(PICTURE_$(1)),$(BUILD)/$(1)/picture.log)

$(1)-check-floorplan: $(BUILD)/$(1)/place.odb
	$(call layout_environment,$(1),$$<,) SETTINGS=flow/$(1)/settings.tcl \
	  $$(call run_layout,flow/check_floorplan.tcl,$(BUILD)/$(1)/check_floorplan.log)
	@tail -n 1 $(BUILD)/$(1)/check_floorplan.log

$(1)-synth: $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/floorplan.odb
$(1)-pdn: $(BUILD)/$(1)/pdn.odb
$(1)-place: $(BUILD)/$(1)/place.odb
$(1)-cts: $(BUILD)/$(1)/cts.odb
$(1)-grt: $(BUILD)/$(1)/grt.odb
$(1)-route: $(BUILD)/$(1)/route.odb
$(1)-final: $(BUILD)/$(1)/final.odb
$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-picture: $(BUILD)/$(1)/place.png
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final \
  $(1)-gds $(1)-picture $(1)-check-floorplan
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(call later_stage,$(TOP),eco,route)
$(TOP)-eco: $(BUILD)/$(TOP)/eco.odb
.PHONY: $(TOP)-eco

# The README's picture of the placed top, drawn a little coarser than the stage's own
doc/images/$(TOP)_place.png: $(BUILD)/$(TOP)/place.odb $(PICTURE_$(TOP))
	@mkdir -p $(@D)
	INPUT=$(BUILD)/$(TOP)/place.def OUTPUT=$@ MACRO_LEFS="$(MACRO_LEFS_$(TOP))" PICTURE_UM_PER_PIXEL=0.25 \
	  $(call draw_layout,$(PICTURE_$(TOP)),$(BUILD)/$(TOP)/doc_picture.log)

# The routed levels, for the README
doc/images/$(TOP)_final.png: $(BUILD)/$(TOP)/final.odb $(PICTURE_$(TOP))
	@mkdir -p $(@D)
	INPUT=$(BUILD)/$(TOP)/final.def OUTPUT=$@ MACRO_LEFS="$(MACRO_LEFS_$(TOP))" PICTURE_UM_PER_PIXEL=0.5 \
	  $(call draw_layout,$(PICTURE_$(TOP)),$(BUILD)/$(TOP)/doc_final_picture.log)

doc/images/$(PAIR)_final.png: $(BUILD)/$(PAIR)/final.odb $(PICTURE_$(PAIR))
	@mkdir -p $(@D)
	INPUT=$(BUILD)/$(PAIR)/final.def OUTPUT=$@ MACRO_LEFS="$(MACRO_LEFS_$(PAIR))" PICTURE_UM_PER_PIXEL=0.1 \
	  $(call draw_layout,$(PICTURE_$(PAIR)),$(BUILD)/$(PAIR)/doc_final_picture.log)

doc-picture: doc/images/$(TOP)_place.png doc/images/$(TOP)_final.png doc/images/$(PAIR)_final.png
.PHONY: doc-picture

# Partition views
# Each is written in a session of its own, the Liberty ones with their corner alone,
# from the constraints without set_driving_cell. They come from the routed partition,
# except in CI, which routes nothing and takes them from the placed one
# (VIEW_STAGE=place).
VIEW_STAGE ?= final
VIEW_INPUT := $(BUILD)/$(PAIR)/$(VIEW_STAGE).odb
$(VIEWS)/$(PAIR)_views.sdc: $(SDC_$(PAIR)) | $(BUILD)/.made
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< >$@

# $(call view_rules,view,inputs): the stamp of one view
define view_rules
$(VIEWS)/stamps/$(1): $(VIEW_INPUT) $(2) flow/common/views.tcl $(COMMON) FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^),$(1) $(LAYOUT_VERSION))
endef
$(eval $(call view_rules,LEF,))
$(foreach corner,$(CORNERS),$(eval $(call view_rules,$(corner),$(VIEWS)/$(PAIR)_views.sdc)))

$(VIEWS)/$(PAIR).lef: $(VIEWS)/stamps/LEF
	@echo "abstract of $(PAIR)"
	VIEW=LEF $(call layout_environment,$(PAIR),$(VIEW_INPUT),$@) \
	  $(call run_layout,flow/common/views.tcl,$(VIEWS)/$(PAIR)_LEF.log)

$(VIEWS)/$(PAIR)_%.lib: $(VIEWS)/stamps/%
	@echo "timing view of $(PAIR) at $*"
	VIEW=$* $(call layout_environment,$(PAIR),$(VIEW_INPUT),$@) \
	  SDC_FILE=$(VIEWS)/$(PAIR)_views.sdc \
	  $(call run_layout,flow/common/views.tcl,$(VIEWS)/$(PAIR)_$*.log)

views: $(PAIR_VIEWS)
.PHONY: views

# CI: the partition through placement
# The flow checks stop on a constraint that matches nothing, an unconstrained endpoint,
# an illegal macro or an unconnected supply.
PAIR_BUILD := $(BUILD)/$(PAIR)

ci-flow: $(PAIR_BUILD)/place.odb
	$(call layout_environment,$(PAIR),$<,) \
	  $(call run_layout,flow/common/flow_checks.tcl,$(PAIR_BUILD)/flow_checks.log)
	@grep '^exempt: ' $(PAIR_BUILD)/flow_checks.log || true
	@tail -n 1 $(PAIR_BUILD)/flow_checks.log

# The flow checks must fail on constraints that leave one output without a delay.
FLOW_CASE := tests/cases/flow_checks_output_delay_missing.sdc
FLOW_CASE_BUILD := $(BUILD)/flow_ci/flow_case

ci-flow-case: $(PAIR_BUILD)/place.odb
	@mkdir -p $(FLOW_CASE_BUILD)
	@if $(call layout_environment,$(PAIR),$<,) SDC_FILE=$(FLOW_CASE) REPORTS=$(FLOW_CASE_BUILD) \
	    $(call layout_command,flow/common/flow_checks.tcl,$(FLOW_CASE_BUILD)/flow_checks.log); then \
	  echo "the flow checks passed $(FLOW_CASE)"; exit 1; \
	fi
	@grep '^FLOW CHECK FAIL' $(FLOW_CASE_BUILD)/flow_checks.log
	@test "$$(grep '^FLOW CHECK FAIL' $(FLOW_CASE_BUILD)/flow_checks.log)" = \
	  "FLOW CHECK FAIL: unconstrained endpoint: rx_valid_0"
	@echo "the flow checks failed $(FLOW_CASE), as they must"

# CI: the placed partition against its floorplan and scan targets
ci-floorplan: $(PAIR)-check-floorplan

# The floorplan check must fail on a partition whose pin has left its edge.
CHECK_CASE := tests/cases/check_floorplan_pin_off_edge.tcl

ci-check-case: $(PAIR_BUILD)/place.odb
	@if $(call layout_environment,$(PAIR),$<,) SETTINGS=flow/$(PAIR)/settings.tcl \
	    CHECK_CASE=$(CHECK_CASE) \
	    $(call layout_command,flow/check_floorplan.tcl,$(PAIR_BUILD)/check_case.log); then \
	  echo "the floorplan check passed $(CHECK_CASE)"; exit 1; \
	fi
	@grep -q '^FAIL  pins/' $(PAIR_BUILD)/check_case.log
	@grep '^FAIL' $(PAIR_BUILD)/check_case.log
	@echo "the floorplan check failed $(CHECK_CASE), as it must"

# CI: the placed partition against its RTL
# The scan ports come off both sides and scan_en is held at 0, since the chains are
# stitched in layout.
EQUIV := $(PAIR_BUILD)/equiv

ci-equiv: $(PAIR_BUILD)/place.odb $(PAIR_BUILD)/synth.v
	@rm -rf "$$(readlink -m $(EQUIV))"
	@mkdir -p $(EQUIV)/in
	$(call layout_environment,$(PAIR),$<,$(EQUIV)/in/netlist.v) \
	  $(call run_layout,flow/common/equiv_netlist.tcl,$(EQUIV)/netlist.log)
	$(call write_reference,$(PAIR),$(call liberty_of,SS),scan_out,$(EQUIV)/in/reference.v,$(RTL_$(PAIR))) \
	  >$(EQUIV)/reference.log 2>&1 $(call show_log_on_failure,$(EQUIV)/reference.log)
	cp -r $(PAIR_BUILD)/synth_stages $(EQUIV)/in/stages
	sed -e 's|@LIBERTY@|[$(subst $(space),$(comma)$(space),$(strip $(call liberty_of,SS)))]|' \
	  -e 's|@THREADS@|$(THREADS)|' $(call equivalence_job,$(PAIR)) >$(EQUIV)/job.yaml
	$(call run_equivalence,"$$(readlink -m $(EQUIV))",job.yaml,equiv.log)
	@tail -n 3 $(EQUIV)/equiv.log

empty :=
space := $(empty) $(empty)
comma := ,

# CI: sign-off on the sources, and early on what CI builds of each level
# The partition is judged on its placed DEF. The top, which CI does not place, is judged
# on its netlist, with the partition's views made from the placed partition.
SIGNOFF := $(BUILD)/signoff
EARLY_INPUT_$(PAIR) := $(PAIR_BUILD)/place.def
EARLY_INPUT_$(TOP) := $(BUILD)/$(TOP)/synth.v
EARLY_DEPS_$(PAIR) := $(PAIR_BUILD)/place.odb
EARLY_DEPS_$(TOP) := $(BUILD)/$(TOP)/synth.v $(PAIR_VIEWS)

# The mutants are drawn and the coverage counted at the top, whose RTL holds the
# partition's too. Coverage runs from RTL freeze on.
SOURCE_CHECKS_$(PAIR) := lock,design,bench
SOURCE_CHECKS_$(TOP) := lock,design,bench,mutants,coverage
# Sign-off's own parallel jobs, which unlike THREADS change no layout
SIGNOFF_JOBS ?= 8

define signoff_rules
ci-sources-$(1): | $(BUILD)/.made
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --only $(SOURCE_CHECKS_$(1)) --out $(SIGNOFF)/ci_$(1)

ci-early-$(1): $(EARLY_DEPS_$(1)) | $(BUILD)/.made
	signoff run signoff/$(1).toml -j $(THREADS) --early $(EARLY_INPUT_$(1)) --out $(SIGNOFF)/early_$(1)

.PHONY: ci-sources-$(1) ci-early-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# CI
# Every step runs, even after one has failed, and the last line counts them.
CI_STEPS := $(LEVELS:%=ci-sources-%) ci-flow ci-equiv $(LEVELS:%=ci-early-%) \
  ci-floorplan ci-check-case ci-flow-case

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory VIEW_STAGE=place $$step; then \
	    passed=$$((passed + 1)); outcome=passed; \
	  else \
	    failed=$$((failed + 1)); outcome=FAILED; \
	  fi; \
	  echo "ci step $$step $$outcome in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci ci-flow ci-flow-case ci-floorplan ci-check-case ci-equiv FORCE

# Simulations: scan shift, four-state reset, transmit latency and settling
include tools/simulate.mk
include tb/simulations.mk
include checks/checks.mk

# Proofs on the receive path
include formal/proofs.mk

# Sign-off: both levels to GDS, the sign-off command on each, partition first, then the
# project's own checks and simulations on the routed levels, their known-fault cases and
# the hand-off. Every step runs, and the last line counts them.
SIGNOFF_STEPS := signoff-$(PAIR) signoff-$(TOP) own-checks simulations-final own-check-cases \
  simulation-cases-final handoff

# A level with nothing open is run against the release bars, which compare its figures
# with runs/signoff.csv; any other run records its figures there. The partition's open
# rows are those under its name, and the top's are its own and the project's.
open_rows_$(PAIR) = $(shell grep -c '^$(PAIR):' signoff/pending)
open_rows_$(TOP) = $(shell grep -v '^\#' signoff/pending | awk '$$1 !~ /:/ || $$1 ~ /^$(TOP):/' | grep -c .)
signoff_option = $(if $(filter 0,$(open_rows_$(1))),--release,--record)

signoff-$(PAIR): $(BUILD)/$(PAIR)/final.gds $(PAIR_VIEWS)
	signoff run signoff/$(PAIR).toml -j $(SIGNOFF_JOBS) $(call signoff_option,$(PAIR))

signoff-$(TOP): $(BUILD)/$(TOP)/final.gds
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(call signoff_option,$(TOP))

simulations-final:
	$(MAKE) --no-print-directory simulations SIM_STAGE=final

simulation-cases-final:
	$(MAKE) --no-print-directory simulation-cases SIM_STAGE=final

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); outcome=passed; \
	  else \
	    failed=$$((failed + 1)); outcome=FAILED; \
	  fi; \
	  echo "signoff step $$step $$outcome"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff signoff-$(PAIR) signoff-$(TOP) simulations-final simulation-cases-final

# Hand-off views, pin order, PHY view and per-lane figures
include handoff.mk
