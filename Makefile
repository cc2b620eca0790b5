# TME block: RTL to placed database, bench and sign-off runs
SHELL := /bin/bash
.DEFAULT_GOAL := help
NUM_CORES ?= 8
SIGNOFF_OUT := build/signoff

include flow/flow.mk
include model/model.mk
include scripts/scan.mk
include scripts/checks.mk
include scripts/handoff.mk
include scripts/rates.mk

.PHONY: help bench mutants coverage early ci signoff

help:
	@echo "make bench      lock, design and bench checks of signoff"
	@echo "make mutants    bench and mutant checks"
	@echo "make coverage   bench and coverage checks"
	@echo "make synth | floorplan | global-place | place | cts | global-route | detail-route | route | final"
	@echo "                route ends with the ECO on the routed database (SLVT swaps, hold cells); ECO_SKIP=1 leaves it out"
	@echo "make early      signoff --early on the placed database"
	@echo "make ci         what CI runs"
	@echo "make model      Murphi models (outside CI)"
	@echo "make rates      workload rate by list length and host read latency (outside CI)"
	@echo "make regress    bench runs in tests/cases/regressions.txt, on the same Verilator build"
	@echo "make signoff    GDS, the whole sign-off run and our own checks (hours)"
	@echo "make handoff    GDS, netlists, LEF, SPEF, SDC, Liberty and pin order in build/handoff (handoff-check reads them)"

# FUNCTION
bench:
	signoff run signoff/tme.toml --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run signoff/tme.toml --only lock,design,bench,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run signoff/tme.toml --only lock,design,bench,coverage -j $(NUM_CORES) --out $(SIGNOFF_OUT)/coverage

# CONSTRAINTS ON THE PLACED DATABASE
EARLY_ODB ?= $(FLOW_RESULTS)/3_place.odb
early: $(EARLY_ODB)
	signoff run signoff/tme.toml --early $(EARLY_ODB) -j $(NUM_CORES)

# CI
# The mutant run and the flow through placement share the machine, so they run side by side with their own
# thread counts. The supply check needs legal placement, so CI places in detail. Every step runs, and the last
# line counts them.
MUTANT_CORES ?= 6
CI_FUNCTION_STEPS = regress mutants coverage
CI_FLOW_STEPS = place floorplan-check early
CI_ODB = $(FLOW_RESULTS)/3_place.odb
ci:
	@mkdir -p build/ci; rm -f build/ci/*.status; \
	run() { for step in "$$@"; do \
	  if $(MAKE) --no-print-directory $$step NUM_CORES=$$cores CHECK_ODB=$(CI_ODB) EARLY_ODB=$(CI_ODB) > build/ci/$$step.log 2>&1; \
	  then echo passed > build/ci/$$step.status; else echo failed > build/ci/$$step.status; fi; done; }; \
	cores=$(MUTANT_CORES) run $(CI_FUNCTION_STEPS) & \
	cores=$(NUM_CORES) run $(CI_FLOW_STEPS); \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_FUNCTION_STEPS) $(CI_FLOW_STEPS); do \
	  echo "== $$step: $$(cat build/ci/$$step.status)"; \
	  case $$step in place) tail -n 30 build/ci/$$step.log;; *) cat build/ci/$$step.log;; esac; \
	  if grep -q passed build/ci/$$step.status; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF
# Builds to GDS, then runs the whole sign-off and our own checks. Every step runs, and the last line counts them.
SIGNOFF_STEPS = signoff-run regress scan-shift xcheck checks
signoff: final
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: signoff-run
signoff-run:
	signoff run signoff/tme.toml -j $(NUM_CORES)

# PICTURES
# The pictures in runs/ are made by these rules from the placed and the routed database.
IMAGE_RESOLUTION ?= 0.5
runs/place.png: $(FLOW_RESULTS)/3_place.odb scripts/layout_image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	  timeout 600 xvfb-run -a openroad -no_init -gui scripts/layout_image.tcl > build/layout_image.log 2>&1

# The routing picture, from the ECO's routed database, shows the signal wires on M2 to M7.
runs/route.png: $(FLOW_RESULTS)/5_route.odb scripts/layout_image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$(abspath $@) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) IMAGE_VIEW=routing \
	  timeout 900 xvfb-run -a openroad -no_init -gui scripts/layout_image.tcl > build/layout_image.log 2>&1
