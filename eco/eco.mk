# functional changes after netlist freeze: each is a set of patches in eco/NAME, applied to a copy of the
# design under build/sre_NAME/src, and a scripted stage flow/NAME.tcl on the routed database it starts from
ECO_REVISIONS = eco1 eco2 eco3

# eco3 contains eco2 and goes into the metal of eco2's layout
ECO_PATCHES = $(or $(ECO_PATCHES_$(1)),$(1))
ECO_PATCHES_eco3 = eco2 eco3
ECO_START = $(or $(ECO_START_$(1)),build/$(DESIGN))
ECO_START_eco3 = build/$(DESIGN)_eco2
ECO_START_TARGET = $(or $(ECO_START_TARGET_$(1)),build/$(DESIGN)/final.def)
ECO_START_TARGET_eco3 = eco2

# a change in metal only reports the layers whose wiring it changed, the masks of the stepping
ECO_METAL_ONLY = eco3
ECO_TARGETS = $(foreach name,$(ECO_REVISIONS),$(name)-source $(name)-bench $(name)-synth $(name) $(name)-equiv)

.PHONY: eco-sources ecos $(ECO_TARGETS)

eco-sources: $(addsuffix -source,$(ECO_REVISIONS))

ecos: $(ECO_REVISIONS)

$(addsuffix -source,$(ECO_REVISIONS)): %-source:
	python3 scripts/eco_source.py $(call ECO_PATCHES,$*) --out build/sre_$*/src

# the lock, the revision's design checks and its testbench runs in sign-off
$(addsuffix -bench,$(ECO_REVISIONS)): %-bench: %-source
	signoff run signoff/sre_$*.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/$*-bench

# synthesis of the patched RTL, the reference of the changed netlist in sign-off's equivalence check
$(addsuffix -synth,$(ECO_REVISIONS)): %-synth: %-source
	$(MAKE) --no-print-directory BUILD_DIR=build/sre_$* RTL_FILE_LIST=build/sre_$*/src/rtl/files.f build/sre_$*/synth.v

# the change on the routed database it starts from, to GDS
.SECONDEXPANSION:
$(ECO_REVISIONS): %: %-synth $$(call ECO_START_TARGET,$$*)
	$(MAKE) --no-print-directory ECO_NAME=$* eco-stage

# the changed netlist against the patched RTL
$(addsuffix -equiv,$(ECO_REVISIONS)): %-equiv: %-synth
	$(MAKE) --no-print-directory BUILD_DIR=build/sre_$* RTL_FILE_LIST=build/sre_$*/src/rtl/files.f \
	  NETLIST=build/sre_$*/final.v equiv

ifdef ECO_NAME
ECO_DIR = build/sre_$(ECO_NAME)
ECO_BASE_DIR = $(call ECO_START,$(ECO_NAME))
ECO_INPUTS = $(SDC_FILE) flow/load_corners.tcl flow/rc.tcl flow/reports.tcl flow/ports.tcl flow/eco.tcl flow/$(ECO_NAME).tcl tools/wiring.tcl \
  $(ECO_BASE_DIR)/final.def $(if $(filter $(ECO_NAME),$(ECO_METAL_ONLY)),scripts/eco_layers.py)

.PHONY: eco-stage
eco-stage: $(ECO_DIR)/final.gds

$(ECO_DIR)/eco.inputs: FORCE
	@mkdir -p $(ECO_DIR)
	@{ echo '$(HOLD_MARGIN) $(FILL_CELLS) $(ROUTE_ITERATIONS)'; sha256sum $(ECO_INPUTS); } | cmp -s - $@ \
	  || { echo '$(HOLD_MARGIN) $(FILL_CELLS) $(ROUTE_ITERATIONS)'; sha256sum $(ECO_INPUTS); } > $@

$(ECO_DIR)/final.def: $(ECO_DIR)/eco.inputs
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	start=$$(date +%s); \
	env $(LAYOUT_ENV) RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_DIR)/reports BASE_DIR=$(ECO_BASE_DIR) \
	  ECO_NAME=$(ECO_NAME) $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/$(ECO_NAME).tcl > $(ECO_DIR)/logs/eco.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_DIR)/logs/eco.log; exit 1; }; \
	echo "$(ECO_NAME) $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/logs/times.txt
	$(if $(filter $(ECO_NAME),$(ECO_METAL_ONLY)),python3 scripts/eco_layers.py $(ECO_BASE_DIR)/final.def $@ \
	  > $(ECO_DIR)/reports/eco_layers.rpt || { rm -f $@; exit 1; })

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py
	env FLOW_HOME=$(FLOW_HOME) MACROS="$(MACROS)" DESIGN=$(DESIGN) GDS_DEF=$(ECO_DIR)/final.def GDS_FILE=$@ \
	  klayout -zz -r flow/gds.py > $(ECO_DIR)/logs/gds.log 2>&1 || { rm -f $@; tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }
endif

.PHONY: FORCE
FORCE:
