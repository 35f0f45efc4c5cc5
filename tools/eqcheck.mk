EQUIV_TOOL ?= eqcheck
EQUIV_DIR ?= $(BUILD_DIR)/equiv

# a run that reaches a budget ends with no answer (exit 2), which fails like a difference
EQUIV_WALL ?= 5400
EQUIV_MEMORY ?= 16

EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)

# layout netlists: the scan flops shift while scan_en or test_mode is high, and the chains drive scan_out
EQUIV_SCAN_CONSTANTS = {scan_en: 0, test_mode: 0}
EQUIV_SCAN_PORTS = scan_out
EQUIV_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_L $(FILL_CELLS)

equiv_comma := ,
equiv_space := $(subst x,,x x)
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(1)))

# any netlist but the synthesis netlist is taken as a layout netlist
equiv_layout = $(if $(filter $(abspath $(1)),$(abspath $(BUILD_DIR)/synth.v)),,yes)
equiv_work = $(EQUIV_DIR)/$(basename $(notdir $(1)))

# the scan outputs become internal wires of the netlist copy
equiv_strip_ports = perl -0pe 'for $$port (qw($(EQUIV_SCAN_PORTS))) { \
  s/\n[ \t]*wire[ \t]*(\[[^\]\n]*\][ \t]*)?$$port[ \t]*;//g; \
  s/\boutput([ \t]*\[[^\]\n]*\])?[ \t]+$$port[ \t]*;/wire$$1 $$port;/g; \
  s/(module\s+\S+\s*\([^;]*?)(\s*,\s*$$port\b|\b$$port\s*,\s*)/$$1/s; }'

# equivalence of a netlist with the rtl, with the stages of its synthesis as hints
# the checker refuses paths through symbolic links and inputs in its own folder, so it runs in the
# resolved work folder with the inputs in in/
define run_equiv
	rm -rf $(call equiv_work,$(1))
	mkdir -p $(call equiv_work,$(1))/in $(call equiv_work,$(1))/out $(BUILD_DIR)/logs
	$(SYNTH_TOOL) ref --top $(DESIGN) --threads $(THREADS) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(MACROS)) \
	  $(if $(call equiv_layout,$(1)),$(addprefix --remove-port ,$(EQUIV_SCAN_PORTS))) \
	  --findings $(call equiv_work,$(1))/in/ref.found -o $(call equiv_work,$(1))/in/ref.v $(RTL_SOURCES) \
	  > $(call equiv_work,$(1))/ref.log 2>&1 \
	  || { tail -20 $(call equiv_work,$(1))/ref.log; exit 1; }
	$(if $(call equiv_layout,$(1)),$(equiv_strip_ports) $(1),cat $(1)) > $(call equiv_work,$(1))/in/net.v
	cp -r $(BUILD_DIR)/stages $(call equiv_work,$(1))/in/stages
	sed -e 's|@DESIGN@|$(DESIGN)|' \
	  -e 's|@LIBERTY@|$(call equiv_list,$(realpath $(EQUIV_LIBS)))|' \
	  -e 's|@CONSTANTS@|$(if $(call equiv_layout,$(1)),$(EQUIV_SCAN_CONSTANTS),{})|' \
	  -e 's|@IGNORED@|$(if $(call equiv_layout,$(1)),$(call equiv_list,$(EQUIV_PHYSICAL_CELLS)))|' \
	  -e 's|@THREADS@|$(THREADS)|' \
	  -e 's|@WALL@|$(EQUIV_WALL)|' \
	  -e 's|@MEMORY@|$(EQUIV_MEMORY)|' \
	  tools/eqcheck.yaml > $(call equiv_work,$(1))/job.yaml
	cd $$(realpath $(call equiv_work,$(1))) || exit 1; \
	start=$$(date +%s); \
	$(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	grep -h 'Verdict\|Found difference\|diagnosis' eqcheck.out; \
	echo "equiv $(notdir $(1)) exit $$status, $$(( $$(date +%s) - start )) s" | tee -a $(abspath $(BUILD_DIR))/logs/times.txt; \
	exit $$status
endef
