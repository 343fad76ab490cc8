TOP := figbird_wde
BUILD_DIR := $(CURDIR)/build
FLOW_HOME ?= /opt/orfs/flow
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.DEFAULT_GOAL := synth

include tools/tools.mk
-include flow/flow.mk
-include flow/views_compare.mk
-include flow/hold_table.mk
-include flow/lef_check.mk
-include flow/eco.mk
-include flow/baseline.mk

# Each view's header names the last commit of the views' sources (see
# flow/views.mk). The stamp holds that name and is rewritten only when it
# changes, so a view is made again when its header would change, also where
# the files that it is made from did not (the constraint copies follow only
# their constraint file).
VIEWS_SOURCE_STAMP = $(VIEWS_DIR)/source.stamp

$(VIEWS_SOURCE_STAMP): FORCE
	@mkdir -p $(@D)
	@source="$(views_source)"; test -n "$$source" || { echo "no commit found for the views' sources"; exit 1; }; \
	  echo "$$source" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS): $(VIEWS_SOURCE_STAMP)

.PHONY: synth early model ci signoff

synth: $(SYNTH_NETLIST)

early: $(SYNTH_NETLIST)
	signoff run signoff/$(TOP).toml --early $(SYNTH_NETLIST) --out $(BUILD_DIR)/signoff/early -j 4

model:
	$(MAKE) -C model

# CI runs the sign-off command's function checks, the Python tests and the
# flow through placement side by side, each step into a log of its own. Every
# step runs to its end, and one that fails prints its log's tail and fails
# the target. Each step takes four threads, so at most twelve run at once.
CI_DIR := $(BUILD_DIR)/ci
CI_STEPS := ci-function ci-tests ci-placed ci-equiv-placed ci-place-early

.PHONY: $(CI_STEPS)

ci:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory -k -j 4 $(CI_STEPS)

ci_step = @echo "$(1): started, log in $(CI_DIR)/$(1).log"; start=$$(date +%s); \
	$(2) > $(CI_DIR)/$(1).log 2>&1; status=$$?; seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then echo "$(1): passed in $$seconds s"; \
	else echo "$(1): FAILED with exit code $$status after $$seconds s, end of its log:"; tail -n 40 $(CI_DIR)/$(1).log; fi; \
	exit $$status

CI_CHECKS := lock,design,bench,mutants,coverage

ci-function:
	$(call ci_step,function,signoff run signoff/$(TOP).toml --only $(CI_CHECKS) --out $(BUILD_DIR)/signoff/ci -j 4)

ci-tests:
	$(call ci_step,tests,python3 -m pytest -q tests)

# The flow's own make runs one job at a time, as outside CI.
ci-placed:
	$(call ci_step,placed,$(MAKE) --no-print-directory -j 1 synth check-floorplan)

ci-equiv-placed: ci-placed
	$(call ci_step,equiv-placed,$(MAKE) --no-print-directory -j 1 equiv-placed)

ci-place-early: ci-placed
	$(call ci_step,place-early,$(MAKE) --no-print-directory -j 1 place-early)

# From a clean checkout to GDS and the hand-off views, then the sign-off
# command and the project's own checks on that layout. Every check runs, and
# any miss fails the target. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: final views
	signoff run signoff/$(TOP).toml --out $(BUILD_DIR)/signoff/$(TOP) -j 4 $(SIGNOFF_FLAGS); \
	status=$$?; $(MAKE) -k reports handoff scan-shift reset-x || status=1; exit $$status

# the hand-off views against the flat design and the layout, and the figures
# of the integration notes
.PHONY: handoff

handoff: views-compare views-compare-bad lef-check lef-check-bad port-latency pin-map
