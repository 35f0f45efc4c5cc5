SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr

# synthesis effort, and the price on leakage that keeps slvt to the paths that need it
SYNTH_EFFORT ?= high
SYNTH_LEAK_PRICE ?= 0.04

STAGE_ENV = FLOW_HOME=$(FLOW_HOME) \
  FLOW_DIR=$(CURDIR)/flow \
  DESIGN=$(DESIGN) \
  THREADS=$(THREADS) \
  MACROS="$(MACROS)" \
  SDC_FILE=$(SDC_FILE) \
  RESULTS_DIR=$(BUILD_DIR) \
  REPORTS_DIR=$(BUILD_DIR)/reports \
  VIEW_TIMING_SETTINGS=$(CURDIR)/tools/views_timing.tcl \
  WIRING_CHECK=$(CURDIR)/tools/wiring.tcl

SYNTH_ENV = $(STAGE_ENV) \
  SYNTH_DIR=$(BUILD_DIR) \
  RTL_FILE_LIST=$(RTL_FILE_LIST) \
  SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE)

LAYOUT_ENV = $(STAGE_ENV) \
  SYNTH_NETLIST=$(BUILD_DIR)/synth.v \
  CORE_UTILIZATION=$(CORE_UTILIZATION) \
  CORE_ASPECT=$(CORE_ASPECT) \
  CORE_MARGIN=$(CORE_MARGIN) \
  MACRO_TABLE_PATTERN='$(MACRO_TABLE_PATTERN)' \
  MACRO_HISTORY_PATTERN='$(MACRO_HISTORY_PATTERN)' \
  MACRO_MAP_PATTERN='$(MACRO_MAP_PATTERN)' \
  MACRO_CHANNEL=$(MACRO_CHANNEL) \
  MACRO_PAIR_GAP=$(MACRO_PAIR_GAP) \
  MAP_PAIR_GAP=$(MAP_PAIR_GAP) \
  MACRO_HALO=$(MACRO_HALO) \
  TAP_DISTANCE=$(TAP_DISTANCE) \
  ROW_MIN_WIDTH=$(ROW_MIN_WIDTH) \
  SCAN_ENABLE_PORT=$(SCAN_ENABLE_PORT) \
  PLACE_DENSITY=$(PLACE_DENSITY) \
  PLACE_SEED=$(PLACE_SEED)

# synthesis: the netlist, its reports and the stages for the equivalence check
define run_synth
	mkdir -p $(BUILD_DIR)/logs
	start=$$(date +%s); \
	env $(SYNTH_ENV) $(SYNTH_TOOL) tools/synth.tcl > $(BUILD_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/logs/times.txt
endef

# a layout stage: flow/STAGE.tcl with the stage's settings
define run_layout
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	start=$$(date +%s); \
	env $(LAYOUT_ENV) $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/$(1).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/logs/times.txt
endef

include tools/eqcheck.mk
