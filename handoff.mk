# Hand-off to chip integration, under build/handoff

# The routed databases are read from ROUTED/LEVEL/final.{odb,v,spef}. ROUTED may name a
# copy of build/ taken while the layouts are being rebuilt. The GDS always comes from
# the gds stage.
HANDOFF := $(BUILD)/handoff
ROUTED ?= $(BUILD)
HANDOFF_THREADS ?= 4
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_REPORTS := $(HANDOFF)/reports
routed = $(ROUTED)/$(1)/final.$(2)

# Timing of the PHY view and the per-lane report, at the corners that sign-off times
HANDOFF_CORNERS := SS FF
SIGNOFF_TIMING := $(BUILD)/signoff/$(TOP)/timing

# Views of one level
# The GDS is referenced where the gds stage wrote it. ASAP7 has one set of extraction
# rules, so the one extracted SPEF stands for every corner.
define handoff_level_rules
HANDOFF_FILES_$(1) := $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).lef \
  $(CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.lib) $(HANDOFF)/$(1)/$(1).v \
  $(CORNERS:%=$(HANDOFF)/$(1)/$(1)_%.spef) $(HANDOFF)/$(1)/$(1)_func.sdc \
  $(HANDOFF)/$(1)/$(1)_shift.sdc $(HANDOFF)/$(1)/$(1)_pins.txt

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds | $(BUILD)/.made
	@mkdir -p $$(@D)
	ln -sfn "$$$$(readlink -m $$<)" $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(call routed,$(1),spef) | $(BUILD)/.made
	@mkdir -p $$(@D)
	ln -sfn "$$$$(readlink -m $$<)" $$@

$(HANDOFF)/$(1)/$(1).v: $(call routed,$(1),v) | $(BUILD)/.made
	@mkdir -p $$(@D)
	cp $$< $$@

# Constraints of each mode, with their budgets resolved on the routed level
$(HANDOFF)/$(1)/$(1)_func.sdc: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF)/$(1)/$(1)_func.sdc: $(SDC_$(1)) $(call routed,$(1),odb) $(call routed,$(1),spef) \
  flow/common/resolved_sdc.tcl $(MACRO_DEPS_$(1)) | $(BUILD)/.made
	@mkdir -p $$(@D)
	$(call layout_environment,$(1),$(call routed,$(1),odb),$$@) REPORTS=$(HANDOFF_REPORTS) \
	  $$(call run_layout,flow/common/resolved_sdc.tcl,$(HANDOFF)/$(1)/$(1)_func_sdc.log)

$(HANDOFF)/$(1)/$(1)_shift.sdc: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF)/$(1)/$(1)_shift.sdc: $(SHIFT_SDC_$(1)) $(call routed,$(1),odb) $(call routed,$(1),spef) \
  flow/common/resolved_sdc.tcl $(MACRO_DEPS_$(1)) | $(BUILD)/.made
	@mkdir -p $$(@D)
	$(call layout_environment,$(1),$(call routed,$(1),odb),$$@) SDC_FILE=$(SHIFT_SDC_$(1)) \
	  REPORTS=$(HANDOFF_REPORTS) $$(call run_layout,flow/common/resolved_sdc.tcl,$(HANDOFF)/$(1)/$(1)_shift_sdc.log)

$(HANDOFF_STAMPS)/$(1)_pins: $(call routed,$(1),odb) flow/common/pin_order.tcl FORCE | $(BUILD)/.made
	$$(call content_stamp,$$(filter-out FORCE,$$^),$(1) $(LAYOUT_VERSION))

$(HANDOFF)/$(1)/$(1)_pins.txt: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF)/$(1)/$(1)_pins.txt: $(HANDOFF_STAMPS)/$(1)_pins
	@mkdir -p $$(@D)
	$(call layout_environment,$(1),$(call routed,$(1),odb),$$@) REPORTS=$(HANDOFF_REPORTS) \
	  $$(call run_layout,flow/common/pin_order.tcl,$(HANDOFF)/$(1)/$(1)_pins.log)
	@grep -E '^(FAIL|PASS)' $(HANDOFF)/$(1)/$(1)_pins.log
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))

# The partition's abstract and timing views are those that make views writes for the top.
$(HANDOFF)/$(PAIR)/$(PAIR).lef: $(VIEWS)/$(PAIR).lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(PAIR)/$(PAIR)_%.lib: $(VIEWS)/$(PAIR)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# The top's abstract and timing views
# As for the partition, each Liberty view is written in a session with its corner alone,
# from the constraints without set_driving_cell. The partition and the SRAM enter the
# top's model through their own views of that corner.
TOP_VIEW_SDC := $(HANDOFF)/$(TOP)/$(TOP)_views.sdc

$(TOP_VIEW_SDC): $(SDC_$(TOP)) | $(BUILD)/.made
	@mkdir -p $(@D)
	sed -e '/^[[:space:]]*set_driving_cell/d' $< >$@

$(HANDOFF_STAMPS)/$(TOP)_LEF: $(call routed,$(TOP),odb) flow/common/views.tcl $(COMMON) FORCE | $(BUILD)/.made
	$(call content_stamp,$(filter-out FORCE,$^),LEF $(LAYOUT_VERSION))

# Beside the model as written, whose delay arcs are nominal, each corner has an early and a
# late copy that carry the variation, with the core_clk path that a transmit lane shares with
# its tx_fclk_N left nominal (flow/common/view_variation.tcl).
TOP_VIEW_KINDS := nominal early late
top_view_file = $(HANDOFF)/$(TOP)/$(TOP)_$(1)$(if $(filter-out nominal,$(2)),_$(2)).lib

define top_view_rules
$(HANDOFF_STAMPS)/$(TOP)_$(1): $(call routed,$(TOP),odb) $(call routed,$(TOP),spef) $(TOP_VIEW_SDC) \
  $(MACRO_LIBS_$(TOP)_$(1)) flow/common/views.tcl flow/common/view_variation.tcl $(COMMON) FORCE | $(BUILD)/.made
	$$(call content_stamp,$$(filter-out FORCE,$$^),$(1) $(LAYOUT_VERSION))

$(foreach kind,$(TOP_VIEW_KINDS),$(call top_view_file,$(1),$(kind))): private THREADS = $(HANDOFF_THREADS)
$(foreach kind,$(TOP_VIEW_KINDS),$(call top_view_file,$(1),$(kind))) &: $(HANDOFF_STAMPS)/$(TOP)_$(1)
	@echo "timing views of $(TOP) at $(1)"
	@mkdir -p $$(@D)
	VIEW=$(1) VIEW_VARIATION=1 $(call layout_environment,$(TOP),$(call routed,$(TOP),odb),$(call top_view_file,$(1),nominal)) \
	  REPORTS=$(HANDOFF_REPORTS) SDC_FILE=$(TOP_VIEW_SDC) \
	  $$(call run_layout,flow/common/views.tcl,$(HANDOFF)/$(TOP)/$(TOP)_$(1).log)
endef
$(foreach corner,$(CORNERS),$(eval $(call top_view_rules,$(corner))))

$(HANDOFF)/$(TOP)/$(TOP).lef: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF)/$(TOP)/$(TOP).lef: $(HANDOFF_STAMPS)/$(TOP)_LEF
	@echo "abstract of $(TOP)"
	@mkdir -p $(@D)
	VIEW=LEF $(call layout_environment,$(TOP),$(call routed,$(TOP),odb),$@) REPORTS=$(HANDOFF_REPORTS) \
	  $(call run_layout,flow/common/views.tcl,$(HANDOFF)/$(TOP)/$(TOP)_LEF.log)

handoff-views: views $(foreach level,$(LEVELS),$(HANDOFF_FILES_$(level))) \
  $(foreach corner,$(CORNERS),$(call top_view_file,$(corner),early) $(call top_view_file,$(corner),late))
pin-order: $(foreach level,$(LEVELS),$(HANDOFF)/$(level)/$(level)_pins.txt)

# PHY timing view
# The PHY's Liberty (one file for early and one for late arcs), its abstract and a
# wrapper that abuts it to the top, from the top's south-edge pins
PHY := $(HANDOFF)/phy
PHY_MODEL := lphy_phy_model
PHY_VIEWS := $(PHY)/$(PHY_MODEL)_early.lib $(PHY)/$(PHY_MODEL)_late.lib $(PHY)/$(PHY_MODEL).lef \
  $(PHY)/$(TOP)_with_phy.v

$(PHY_VIEWS) &: $(HANDOFF)/$(TOP)/$(TOP)_pins.txt flow/common/phy_view.tcl
	@mkdir -p $(PHY)
	tclsh flow/common/phy_view.tcl $< $(TOP) $(PHY) >$(PHY)/phy_view.log 2>&1 $(call show_log_on_failure,$(PHY)/phy_view.log)
	@tail -n 1 $(PHY)/phy_view.log

# The routed top with the PHY abutted, in func mode, beside sign-off's port budgets
# The partitions and the SRAMs are timed by their views, as sign-off times the top.
define phy_timing_rules
$(PHY)/phy_timing_$(1).rpt: private THREADS = $(HANDOFF_THREADS)
$(PHY)/phy_timing_$(1).rpt: $(PHY_VIEWS) $(call routed,$(TOP),v) $(call routed,$(TOP),spef) \
  $(MACRO_LIBS_$(TOP)_$(1)) flow/common/phy_timing.tcl $(COMMON)
	@echo "PHY timing at $(1)"
	DESIGN=$(TOP) CORNER=$(1) NETLIST=$(call routed,$(TOP),v) SPEF=$(call routed,$(TOP),spef) \
	  MACRO_LIBS_$(1)="$(MACRO_LIBS_$(TOP)_$(1))" PHY_DIR=$(PHY) PHY_MODEL=$(PHY_MODEL) \
	  SIGNOFF_REPORTS=$(SIGNOFF_TIMING)/func/$(1) REPORTS=$(HANDOFF_REPORTS) OUTPUT=$$@ \
	  $$(call run_layout,flow/common/phy_timing.tcl,$(PHY)/phy_timing_$(1).log)
	@grep -E '^(worst|signoff|PASS|FAIL)' $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call phy_timing_rules,$(corner))))

# The same wrapper with the top as its own early and late Liberty views of the corner, as chip
# integration times it, beside the netlist run
define phy_view_timing_rules
$(PHY)/phy_view_timing_$(1).rpt: private THREADS = $(HANDOFF_THREADS)
$(PHY)/phy_view_timing_$(1).rpt: $(PHY_VIEWS) $(call top_view_file,$(1),early) $(call top_view_file,$(1),late) \
  $(PHY)/phy_timing_$(1).rpt flow/common/phy_view_timing.tcl $(COMMON)
	@echo "PHY timing of the view at $(1)"
	DESIGN=$(TOP) CORNER=$(1) TOP_VIEW_EARLY=$(call top_view_file,$(1),early) TOP_VIEW_LATE=$(call top_view_file,$(1),late) \
	  NETLIST_REPORT=$(PHY)/phy_timing_$(1).rpt \
	  PHY_DIR=$(PHY) PHY_MODEL=$(PHY_MODEL) REPORTS=$(HANDOFF_REPORTS) OUTPUT=$$@ \
	  $$(call run_layout,flow/common/phy_view_timing.tcl,$(PHY)/phy_view_timing_$(1).log)
	@grep -E '^(worst|moved|PASS|FAIL)' $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call phy_view_timing_rules,$(corner))))

phy-view: $(PHY_VIEWS)
# A FAIL line in a report fails the target, each time it is made.
phy-timing: $(HANDOFF_CORNERS:%=$(PHY)/phy_timing_%.rpt)
	@! grep -H '^FAIL' $^
phy-view-timing: $(HANDOFF_CORNERS:%=$(PHY)/phy_view_timing_%.rpt)
	@! grep -H '^FAIL' $^

# Per-lane report
# Both levels as one design, each corner in a session of its own. The partition-edge
# transmit window is the own check's, which times the partition alone, and the latency
# is the transmit latency simulation's on the routed netlists.
LANES := $(HANDOFF)/lanes
LANE_FIGURES := $(HANDOFF_CORNERS:%=$(LANES)/lanes_%.txt)
TX_WINDOW_LOGS = $(HANDOFF_CORNERS:%=$(CHECK_BUILD)/tx_window_%.log)
TX_LATENCY_LOG ?= $(SIMS)/final/tx_latency/run.log

define lane_rules
$(LANES)/lanes_$(1).txt: private THREADS = $(HANDOFF_THREADS)
$(LANES)/lanes_$(1).txt: $(call routed,$(TOP),v) $(call routed,$(TOP),spef) $(call routed,$(PAIR),v) \
  $(call routed,$(PAIR),spef) flow/common/lane_report.tcl checks/common.tcl $(SDC_$(TOP))
	@mkdir -p $(LANES)
	DESIGN=$(TOP) PARTITION=$(PAIR) SDC_FILE=$(SDC_$(TOP)) CORNER=$(1) CHECK_STAGE=final \
	  BUILD_DIR=$(ROUTED) CHECK_DIR=$(LANES) REPORTS=$(HANDOFF_REPORTS) OUTPUT=$$@ \
	  MACRO_LIBS_$(1)="$(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib" \
	  $$(call run_layout,flow/common/lane_report.tcl,$(LANES)/lanes_$(1).log)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call lane_rules,$(corner))))

$(LANES)/lane_report.rst: $(LANE_FIGURES) flow/common/lane_table.tcl
	tclsh flow/common/lane_table.tcl $@ $(LANE_FIGURES) -- $(TX_WINDOW_LOGS) -- $(TX_LATENCY_LOG)
	@cat $@

lane-report: $(LANES)/lane_report.rst

# The view's comparison comes last, so that the per-lane report is made whatever it finds.
handoff: handoff-views pin-order phy-view phy-timing lane-report phy-view-timing

.PHONY: handoff handoff-views pin-order phy-view phy-timing phy-view-timing lane-report
