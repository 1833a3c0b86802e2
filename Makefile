# Bottrop-RRU build

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
BUILD := build

# unit tests, bench, models, flow
-include tests/units/units.mk
-include tests/units/link.mk
-include tests/units/top.mk
-include tests/bench.mk
-include model/murphi/model.mk
-include flow/flow.mk
-include flow/scan/scan.mk
-include scripts/checks.mk
-include scripts/analysis/analysis.mk

.PHONY: help lock design-bench early ci signoff

help:
	@echo "make ci        checks run by continuous integration"
	@echo "make signoff   every level to GDS, then the sign-off command and the project's scripts"

lock:
	$(SIGNOFF) lock

# function checks at both levels
design-bench:
	$(SIGNOFF) run signoff/rru_top.toml --only lock,design,bench --out $(BUILD)/signoff/ci_top
	$(SIGNOFF) run signoff/rru_link.toml --only lock,design,bench --out $(BUILD)/signoff/ci_link

# Continuous integration
CI_JOBS ?= 6
CI_FLOW_CORES ?= 8
LINK_PLACED := $(BUILD)/flow/rru_link/results/3_place.odb
TOP_SYNTH := $(BUILD)/flow/rru_top/results/1_2_yosys.v

.PHONY: ci ci-static ci-function ci-flow

# Both branches print as they run, so their lines interleave.
ci: ci-static
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
	@echo "ci: every check passed"

# Lock and the design file lists
ci-static: lock
	python3 scripts/design_files.py --check

# Bench, coverage and mutants at both levels
ci-function:
	$(SIGNOFF) run signoff/rru_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci_top
	$(SIGNOFF) run signoff/rru_link.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci_link

# Partition through placement with its floorplan and chain checks and its early run, then the top's
# synthesis on views of the placed partition and the top's early run. CI does not route.
ci-flow:
	$(MAKE) --no-print-directory link-place FLOW_CORES=$(CI_FLOW_CORES)
	$(MAKE) --no-print-directory check-floorplan-link
	$(MAKE) --no-print-directory scan-sim-link SCAN_LINK_ODB=$(abspath $(LINK_PLACED)) SCAN_JOBS=$(CI_FLOW_CORES)
	$(SIGNOFF) run signoff/rru_link.toml --early $(LINK_PLACED) -j $(CI_FLOW_CORES) --out $(BUILD)/signoff/ci_link_early
	$(MAKE) --no-print-directory top-synth FLOW_CORES=$(CI_FLOW_CORES) LINK_ABSTRACT_SOURCE=3_place
	$(SIGNOFF) run signoff/rru_top.toml --early $(TOP_SYNTH) -j $(CI_FLOW_CORES) --out $(BUILD)/signoff/ci_top_early

# Every level from its RTL to its repaired final layout, then the sign-off command and the project's
# scripts. Each step runs even when one before it failed, and the target fails if any did.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) --no-print-directory link-abstract || status=1; \
	$(SIGNOFF) run signoff/rru_link.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory scan-sim-link || status=1; \
	$(MAKE) --no-print-directory top-eco || status=1; \
	$(SIGNOFF) run signoff/rru_top.toml -j 8 || status=1; \
	$(MAKE) --no-print-directory scan-sim-top project-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status
