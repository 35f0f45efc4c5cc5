include flow/Makefile.stages
include tools/sim.mk
include eco/eco.mk
include flow/Makefile.views

SIGNOFF_CONFIG = signoff/sre.toml
SIGNOFF_JOBS ?= 8

.PHONY: all check model cases bench function early floorplan-check route-check signoff equiv

all: final

# the project's test command: model, function sign-off, flow to GDS, early sign-off, equivalence and own checks
check:
	bash scripts/check.sh

model:
	python3 -m pytest -q -p no:cacheprovider model

cases:
	python3 tests/gen_cases.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# the placed design is the frozen netlist's
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FROZEN_DIR)/placed.def -j $(SIGNOFF_JOBS) --out build/signoff/early

floorplan-check: place
	python3 scripts/check_floorplan.py --def $(FROZEN_DIR)/placed.def --settings flow/settings.mk \
	  --synth-report $(FROZEN_DIR)/synth.rpt

route-check: $(BUILD_DIR)/final.gds
	python3 scripts/check_route.py $(BUILD_DIR)/reports

# flow to GDS, the whole sign-off run and the own checks; a whole run needs most of the memory, so run it alone
signoff:
	bash scripts/signoff.sh

equiv: $(BUILD_DIR)/synth.v
	$(call run_equiv,$(or $(NETLIST),$(BUILD_DIR)/synth.v))
