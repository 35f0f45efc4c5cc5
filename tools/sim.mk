SIM_TOOL ?= poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_COMMAND = $(SIM_TOOL) sim
SIM_OPTIONS = --timescale 1ns/1ps --threads $(SIM_THREADS) -nospecify
# a run that hangs fails after this many seconds
SIM_TIME_LIMIT ?= 900

# NETLIST is left unset here, since the equivalence target takes the synthesis netlist when it is empty
SIM_DIR = $(BUILD_DIR)/sim
SIM_NETLIST = $(or $(NETLIST),$(BUILD_DIR)/final.v)
SIM_NAME = $(basename $(notdir $(SIM_NETLIST)))
SIM_MACRO_MODELS = $(foreach macro,$(MACROS),rtl/macros/$(macro).sv)

# the kit's cell models are for the regular threshold only, so the library gets copies renamed for the low and
# super-low ones; each copy leaves out the primitive tables, which the regular one already defines
SIM_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_MODELS = $(addprefix $(SIM_CELL_DIR)/,asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SIM_CELL_FLAVOURS = L SL
SIM_CELLS = $(SIM_DIR)/cells.v

# a run passes only on exit 0 and its own PASS line
define run_sim
	start=$$(date +%s); \
	timeout $(SIM_TIME_LIMIT) $(SIM_COMMAND) $(SIM_OPTIONS) $(2) > $(1) 2>&1; status=$$?; \
	tail -n 30 $(1); \
	echo "$(notdir $(1)) exit $$status, $$(( $$(date +%s) - start )) s" | tee -a $(SIM_DIR)/times.txt; \
	test $$status -eq 0 && grep -q '^$(3)' $(1)
endef

.PHONY: scan-sim reset-sim bench-sim

$(SIM_CELLS): $(SIM_CELL_MODELS)
	mkdir -p $(@D)
	{ awk '/^primitive/ { name = $$2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 } \
	    !skip { print } /^endprimitive/ { skip = 0 }' $^; \
	  for flavour in $(SIM_CELL_FLAVOURS); do \
	    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $^ \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g"; \
	  done; } > $@.part
	mv $@.part $@

# the netlist is no prerequisite, so that a run never starts the layout flow
scan-sim: $(SIM_CELLS)
	@test -f $(SIM_NETLIST) || { echo "FAIL $(SIM_NETLIST) is missing"; exit 1; }
	mkdir -p $(SIM_DIR)/scan_$(SIM_NAME)
	python3 scripts/scan_chains.py $(SIM_NETLIST) $(SIM_DIR)/scan_$(SIM_NAME)
	@$(call run_sim,$(SIM_DIR)/scan_$(SIM_NAME).log,--top scan_shift_tb -v $(SIM_CELLS) $(SIM_NETLIST) \
	  $(SIM_MACRO_MODELS) tb/gate/scan_shift_tb.sv +chains=$(SIM_DIR)/scan_$(SIM_NAME)/chains.hex \
	  +seed=$(SIM_SEED),SCAN SHIFT PASS)

reset-sim: $(SIM_CELLS)
	@test -f $(SIM_NETLIST) || { echo "FAIL $(SIM_NETLIST) is missing"; exit 1; }
	@$(call run_sim,$(SIM_DIR)/reset_$(SIM_NAME).log,--top reset_x_tb -v $(SIM_CELLS) $(SIM_NETLIST) \
	  $(SIM_MACRO_MODELS) tb/gate/reset_x_tb.sv,RESET X PASS)

# the testbench runs of the sign-off, one after another, from design.json
SIM_BENCH_FIELD = python3 -c 'import json, sys; value = json.load(open("design.json"))["bench"][sys.argv[1]]; \
  print(value if isinstance(value, str) else "\n".join(value))'

bench-sim: $(SIM_CELLS)
	mkdir -p $(SIM_DIR)/bench
	@$(SIM_BENCH_FIELD) plusargs > $(SIM_DIR)/bench/runs.txt
	@top=$$($(SIM_BENCH_FIELD) top); \
	files=$$($(SIM_BENCH_FIELD) files); \
	run=0; \
	failed=0; \
	while read -r plusargs; do \
	  run=$$((run + 1)); \
	  log=$(SIM_DIR)/bench/run$$run.log; \
	  start=$$(date +%s); \
	  timeout $(SIM_TIME_LIMIT) $(SIM_COMMAND) $(SIM_OPTIONS) --top $$top -v $(SIM_CELLS) $(RTL_SOURCES) $$files \
	    $$plusargs > $$log 2>&1 < /dev/null; status=$$?; \
	  result=PASS; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "$$result $$plusargs ($$(( $$(date +%s) - start )) s, exit $$status)"; \
	  if [ $$status -eq 124 ]; then echo "  no end within $(SIM_TIME_LIMIT) s"; fi; \
	  if [ $$result = FAIL ]; then grep -m 3 'BENCH FAIL\|error' $$log; fi; \
	done < $(SIM_DIR)/bench/runs.txt; \
	echo "$$((run - failed)) passed, $$failed failed"; \
	test $$run -gt 0 && test $$failed -eq 0
