# Scan shift, four-state reset, transmit latency and settling simulations

# Netlists of both levels from one stage: place, or final once both are routed
SIMS := $(BUILD)/sims
SIM_STAGE ?= place
SIM_RUNS := $(SIMS)/$(SIM_STAGE)
netlist_of = $(BUILD)/$(1)/$(SIM_STAGE).v

# Cell models
# The kit has RVT models only. The LVT and SLVT cells behave the same and are made
# from them by name. Flop and latch outputs change 10 ps after the clock, so that in a
# zero-delay run a flop on a deeper branch of the clock tree never sees its clock in
# the same time step as its neighbour's new value.
KIT_CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
CELL_MODELS := $(SIMS)/cells/cells.v

$(CELL_MODELS): $(KIT_CELL_MODELS) | $(BUILD)/.made
	@mkdir -p $(@D)
	for flavour in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	    -e 's/^\tbuf (\(Q\|QN\), /\tbuf #(0.01) (\1, /' $(KIT_CELL_MODELS); \
	done >$@.new
	mv $@.new $@

# $(call run_bench,folder,files,top,options,result prefix): the bench in its folder,
# its result lines and its time
define run_bench
	@mkdir -p $(1)
	@printf '%s\n' $(2) >$(1)/files.f
	@start=$$(date +%s); \
	  $(call simulate,$(1)/files.f,$(3),$(1)/run.log,$(4)) $(call show_log_on_failure,$(1)/run.log); \
	  grep '^$(5)' $(1)/run.log; \
	  echo "$(3) in $$(($$(date +%s) - start)) s, log $(1)/run.log"
endef

# Scan shift
# The chains are traced in each netlist first, the top's through the partition's, and
# the bench checks every chain's length, polarity and content against the trace.
SCAN_STUB := tb/scan_sram_stub.sv
SCAN_FILES_$(PAIR) := $(CELL_MODELS) $(call netlist_of,$(PAIR)) tb/tb_scan_shift.sv
SCAN_FILES_$(TOP) := $(CELL_MODELS) $(SCAN_STUB) $(call netlist_of,$(PAIR)) $(call netlist_of,$(TOP)) \
  tb/tb_scan_shift.sv
SCAN_OPTIONS_$(PAIR) := $(netlist_simulation)
SCAN_OPTIONS_$(TOP) := $(netlist_simulation) $(call simulation_define,SCAN_TOP)
SCAN_TRACE_ARGUMENTS_$(PAIR) :=
SCAN_TRACE_ARGUMENTS_$(TOP) := $(PAIR) $(SIM_RUNS)/scan_$(PAIR)/chains.txt
SCAN_TRACE_DEPS_$(PAIR) :=
SCAN_TRACE_DEPS_$(TOP) := $(SIM_RUNS)/scan_$(PAIR)/chains.txt

define scan_rules
$(SIM_RUNS)/scan_$(1)/chains.txt: $(BUILD)/$(1)/$(SIM_STAGE).odb $(call netlist_of,$(1)) tb/scan_chains.tcl \
  $(SCAN_TRACE_DEPS_$(1))
	@mkdir -p $$(@D)
	tclsh tb/scan_chains.tcl $(call netlist_of,$(1)) $(SCAN_TRACE_ARGUMENTS_$(1)) >$$@ || { cat $$@; exit 1; }
	@tail -n 2 $$@

scan-shift-$(1): $(SIM_RUNS)/scan_$(1)/chains.txt $(CELL_MODELS)
	$$(call run_bench,$(SIM_RUNS)/scan_$(1),$(SCAN_FILES_$(1)),tb_scan_shift,$(SCAN_OPTIONS_$(1)) +chains=$(SIM_RUNS)/scan_$(1)/chains.txt,SCAN)

.PHONY: scan-shift-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# The trace and the bench must both fail on a partition whose chains 0 and 1 end on
# each other's scan output. The bench gets the chains traced in the sound netlist.
SCAN_CASE := tests/cases/scan_shift_crossed_outputs.sed
SCAN_CASE_RUN := $(SIM_RUNS)/scan_case

scan-shift-case: $(SIM_RUNS)/scan_$(PAIR)/chains.txt $(CELL_MODELS)
	@mkdir -p $(SCAN_CASE_RUN)
	sed -f $(SCAN_CASE) $(call netlist_of,$(PAIR)) >$(SCAN_CASE_RUN)/netlist.v
	@if tclsh tb/scan_chains.tcl $(SCAN_CASE_RUN)/netlist.v >$(SCAN_CASE_RUN)/chains.txt; then \
	  echo "the scan trace passed $(SCAN_CASE)"; exit 1; \
	fi
	@grep '^SCAN TRACE FAIL' $(SCAN_CASE_RUN)/chains.txt
	@grep -q 'chain 0 from scan_in\[0\] ends on scan_out\[1\]' $(SCAN_CASE_RUN)/chains.txt
	@printf '%s\n' $(CELL_MODELS) $(SCAN_CASE_RUN)/netlist.v tb/tb_scan_shift.sv >$(SCAN_CASE_RUN)/files.f
	@if $(call simulate,$(SCAN_CASE_RUN)/files.f,tb_scan_shift,$(SCAN_CASE_RUN)/run.log,\
	    $(netlist_simulation) +chains=$(SIM_RUNS)/scan_$(PAIR)/chains.txt); then \
	  echo "the scan shift bench passed $(SCAN_CASE)"; exit 1; \
	fi
	@grep '^SCAN' $(SCAN_CASE_RUN)/run.log
	@grep -q 'scan_out\[0\] carries scan_in\[1\]' $(SCAN_CASE_RUN)/run.log
	@echo "the scan trace and the scan shift bench failed $(SCAN_CASE), as they must"

# Four-state reset check on the RTL
FOUR_STATE_FILES := $(CELL_MODELS) $(RTL_$(TOP)) model/fakeregfile_64x64.sv tb/tb_four_state.sv
FOUR_STATE_RUN := $(SIMS)/four_state

four-state: $(CELL_MODELS)
	$(call run_bench,$(FOUR_STATE_RUN),$(FOUR_STATE_FILES),tb_four_state,$(call simulation_include,tb),FOUR STATE)

# The check must fail when core reset is never asserted.
FOUR_STATE_CASE := tests/cases/four_state_core_reset_skipped.args
FOUR_STATE_CASE_RUN := $(SIMS)/four_state_case

four-state-case: $(CELL_MODELS)
	@mkdir -p $(FOUR_STATE_CASE_RUN)
	@printf '%s\n' $(FOUR_STATE_FILES) >$(FOUR_STATE_CASE_RUN)/files.f
	@if $(call simulate,$(FOUR_STATE_CASE_RUN)/files.f,tb_four_state,$(FOUR_STATE_CASE_RUN)/run.log,\
	    $(call simulation_include,tb) $(shell grep -v '^#' $(FOUR_STATE_CASE))); then \
	  echo "the four-state check passed $(FOUR_STATE_CASE)"; exit 1; \
	fi
	@grep '^FOUR STATE' $(FOUR_STATE_CASE_RUN)/run.log
	@grep -q '^FOUR STATE FAIL' $(FOUR_STATE_CASE_RUN)/run.log
	@echo "the four-state check failed $(FOUR_STATE_CASE), as it must"

# The check must also fail on a top whose copy of rx_rst_n follows the pin in scan mode.
FOUR_STATE_SCAN_CASE := tests/cases/four_state_rx_reset_unmasked.sed
FOUR_STATE_SCAN_CASE_RUN := $(SIMS)/four_state_scan_case
LANE_SETTINGS := rtl/top/lphy_lane_settings.sv

four-state-scan-case: $(CELL_MODELS)
	@mkdir -p $(FOUR_STATE_SCAN_CASE_RUN)
	sed -f $(FOUR_STATE_SCAN_CASE) $(LANE_SETTINGS) >$(FOUR_STATE_SCAN_CASE_RUN)/lphy_lane_settings.sv
	@if cmp -s $(LANE_SETTINGS) $(FOUR_STATE_SCAN_CASE_RUN)/lphy_lane_settings.sv; then \
	  echo "$(FOUR_STATE_SCAN_CASE) changed nothing in $(LANE_SETTINGS)"; exit 1; \
	fi
	@printf '%s\n' $(filter-out $(LANE_SETTINGS),$(FOUR_STATE_FILES)) \
	  $(FOUR_STATE_SCAN_CASE_RUN)/lphy_lane_settings.sv >$(FOUR_STATE_SCAN_CASE_RUN)/files.f
	@if $(call simulate,$(FOUR_STATE_SCAN_CASE_RUN)/files.f,tb_four_state,$(FOUR_STATE_SCAN_CASE_RUN)/run.log,\
	    $(call simulation_include,tb)); then \
	  echo "the four-state check passed $(FOUR_STATE_SCAN_CASE)"; exit 1; \
	fi
	@grep '^FOUR STATE' $(FOUR_STATE_SCAN_CASE_RUN)/run.log
	@grep -q '^FOUR STATE scan mode with rx_rst_n unknown: [0-9]* scan_clk edges checked, unknown control output bits [1-9]' \
	  $(FOUR_STATE_SCAN_CASE_RUN)/run.log
	@echo "the four-state check failed $(FOUR_STATE_SCAN_CASE), as it must"

# Transmit latency on the top's netlist with the partition's
TX_LATENCY_FILES := $(CELL_MODELS) model/fakeregfile_64x64.sv $(call netlist_of,$(PAIR)) \
  $(call netlist_of,$(TOP)) tb/tb_tx_latency.sv
TX_LATENCY_RUN := $(SIM_RUNS)/tx_latency
TX_LATENCY_OPTIONS := $(netlist_simulation) $(call simulation_include,tb)

tx-latency: $(BUILD)/$(PAIR)/$(SIM_STAGE).odb $(BUILD)/$(TOP)/$(SIM_STAGE).odb $(CELL_MODELS)
	$(call run_bench,$(TX_LATENCY_RUN),$(TX_LATENCY_FILES),tb_tx_latency,$(TX_LATENCY_OPTIONS),TX LATENCY)

# The same bench on the RTL, for reference
TX_LATENCY_RTL_FILES := $(CELL_MODELS) $(RTL_$(TOP)) model/fakeregfile_64x64.sv tb/tb_tx_latency.sv

tx-latency-rtl: $(CELL_MODELS)
	$(call run_bench,$(SIMS)/tx_latency_rtl,$(TX_LATENCY_RTL_FILES),tb_tx_latency,$(call simulation_include,tb),TX LATENCY)

# The check must fail on a top that launches every lane word four cycles late.
TX_LATENCY_CASE := tests/cases/tx_latency_late_launch.sv
TX_LATENCY_CASE_RUN := $(SIM_RUNS)/tx_latency_case

tx-latency-case: $(BUILD)/$(PAIR)/$(SIM_STAGE).odb $(BUILD)/$(TOP)/$(SIM_STAGE).odb $(CELL_MODELS)
	@mkdir -p $(TX_LATENCY_CASE_RUN)
	@printf '%s\n' $(filter-out tb/tb_tx_latency.sv,$(TX_LATENCY_FILES)) $(TX_LATENCY_CASE) tb/tb_tx_latency.sv \
	  >$(TX_LATENCY_CASE_RUN)/files.f
	@if $(call simulate,$(TX_LATENCY_CASE_RUN)/files.f,tb_tx_latency,$(TX_LATENCY_CASE_RUN)/run.log,\
	    $(TX_LATENCY_OPTIONS) $(call simulation_define,DUT_MODULE=rugby_lphy_late_launch)); then \
	  echo "the transmit latency check passed $(TX_LATENCY_CASE)"; exit 1; \
	fi
	@grep '^TX LATENCY' $(TX_LATENCY_CASE_RUN)/run.log
	@grep -q '^TX LATENCY x16: [0-9]* beats, cycles 9 to 9' $(TX_LATENCY_CASE_RUN)/run.log
	@echo "the transmit latency check failed $(TX_LATENCY_CASE), as it must"

# Settling of the elastic buffers' pointer synchronizers
# The main bench runs the RTL with every changed bit of each write-pointer synchronizer
# shown one read_clk cycle late. The model is bound into the buffers from its own file,
# which the bench lists in designs/ never name, because sign-off's bench may not reach
# inside the design.
SETTLING_FILES := $(CELL_MODELS) $(RTL_$(TOP)) model/fakeregfile_64x64.sv model/lphy_reference_pkg.sv \
  tb/tb_rugby_lphy.sv tb/settling_model.sv
SETTLING_RUN := $(SIMS)/settling
SETTLING_SEEDS := 1 2 3 4
SETTLING_TEST := +test=core_reset

settling: $(CELL_MODELS)
	@mkdir -p $(SETTLING_RUN)
	@printf '%s\n' $(SETTLING_FILES) >$(SETTLING_RUN)/files.f
	@failed=0; \
	for seed in $(SETTLING_SEEDS); do \
	  log=$(SETTLING_RUN)/seed_$$seed.log; \
	  start=$$(date +%s); \
	  $(call simulate,$(SETTLING_RUN)/files.f,tb_rugby_lphy,$$log,$(SETTLING_TEST) +seed=$$seed) \
	    $(call show_log_on_failure,$$log); \
	  echo "SETTLING seed $$seed: $$(grep '^BENCH' $$log), $$(grep -c '^SUBTEST .* PASS' $$log) subtests passed," \
	    "$$(sed -n 's/^SETTLING //p' $$log)"; \
	  if ! grep -q '^BENCH PASS' $$log || ! grep -q '^SETTLING 16 write-pointer synchronizers, [1-9]' $$log; then \
	    grep '^SUBTEST .* FAIL' $$log; grep -m 2 '^ERROR' $$log; failed=1; \
	  fi; \
	  echo "tb_rugby_lphy seed $$seed in $$(($$(date +%s) - start)) s, log $$log"; \
	done; \
	exit $$failed

# The simulation must fail on read sides that load the pointer as soon as the write side
# is seen open and stopped. Lane 1 then delivers the word it held before the core reset.
SETTLING_CASE := tests/cases/settling_read_load_early.sed
SETTLING_CASE_RUN := $(SIMS)/settling_case
ELASTIC_BUFFER := rtl/pair/lphy_elastic_buffer.sv

settling-case: $(CELL_MODELS)
	@mkdir -p $(SETTLING_CASE_RUN)
	sed -f $(SETTLING_CASE) $(ELASTIC_BUFFER) >$(SETTLING_CASE_RUN)/lphy_elastic_buffer.sv
	@if [ "$$(diff $(ELASTIC_BUFFER) $(SETTLING_CASE_RUN)/lphy_elastic_buffer.sv | grep -c '^>')" != 1 ]; then \
	  echo "$(SETTLING_CASE) must change exactly one line of $(ELASTIC_BUFFER)"; exit 1; \
	fi
	@printf '%s\n' $(patsubst $(ELASTIC_BUFFER),$(SETTLING_CASE_RUN)/lphy_elastic_buffer.sv,$(SETTLING_FILES)) \
	  >$(SETTLING_CASE_RUN)/files.f
	@$(call simulate,$(SETTLING_CASE_RUN)/files.f,tb_rugby_lphy,$(SETTLING_CASE_RUN)/run.log,\
	  $(SETTLING_TEST) +seed=$(firstword $(SETTLING_SEEDS))) $(call show_log_on_failure,$(SETTLING_CASE_RUN)/run.log)
	@if grep -q '^BENCH PASS' $(SETTLING_CASE_RUN)/run.log; then \
	  echo "the settling simulation passed $(SETTLING_CASE)"; exit 1; \
	fi
	@grep '^SUBTEST .* FAIL\|^SETTLING' $(SETTLING_CASE_RUN)/run.log
	@grep -m 1 '^ERROR' $(SETTLING_CASE_RUN)/run.log
	@test "$$(grep '^SUBTEST .* FAIL' $(SETTLING_CASE_RUN)/run.log | cut -d ' ' -f 2)" = core_reset_sds_word_held
	@grep -q 'll_rx beat at cycle [0-9]* matches no expected beat .*pieces right: 1111111111111101$$' \
	  $(SETTLING_CASE_RUN)/run.log
	@echo "the settling simulation failed $(SETTLING_CASE), as it must"

simulations: $(LEVELS:%=scan-shift-%) four-state tx-latency settling

# The SRAM model must report a read and a write of one address at one edge.
SRAM_CASE := tests/cases/sram_collision.sv
SRAM_CASE_RUN := $(SIMS)/sram_case

sram-model-case: | $(BUILD)/.made
	@mkdir -p $(SRAM_CASE_RUN)
	@printf '%s\n' model/fakeregfile_64x64.sv $(SRAM_CASE) >$(SRAM_CASE_RUN)/files.f
	@if $(call simulate,$(SRAM_CASE_RUN)/files.f,sram_collision,$(SRAM_CASE_RUN)/run.log,); then \
	  echo "the SRAM model passed $(SRAM_CASE)"; exit 1; \
	fi
	@grep -q 'read and write of address 21 at one edge' $(SRAM_CASE_RUN)/run.log
	@echo "the SRAM model reported $(SRAM_CASE), as it must"

simulation-cases: scan-shift-case four-state-case four-state-scan-case tx-latency-case settling-case sram-model-case

.PHONY: scan-shift-case four-state four-state-case four-state-scan-case tx-latency tx-latency-rtl tx-latency-case settling \
  settling-case sram-model-case simulations simulation-cases
