# functional changes after netlist freeze: each is a set of patches in eco/NAME, applied to a copy of the
# design under build/sre_NAME/src, and a scripted stage on the frozen base's routed database
ECO_REVISIONS = eco1 eco2

.PHONY: eco-sources $(addsuffix -source,$(ECO_REVISIONS)) $(addsuffix -bench,$(ECO_REVISIONS))

eco-sources: $(addsuffix -source,$(ECO_REVISIONS))

$(addsuffix -source,$(ECO_REVISIONS)): %-source:
	python3 scripts/eco_source.py $* --out build/sre_$*/src

# the revision's testbench runs and design checks in sign-off
$(addsuffix -bench,$(ECO_REVISIONS)): %-bench: %-source
	signoff run signoff/sre_$*.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/$*-bench
