SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD    ?= build
SIGNOFF  ?= signoff
CONFIG    = signoff/potoo_fdm.toml

include flow/flow.mk

.PHONY: ci model model-check vectors-check bench signoff clean FORCE

# CI
# Model self-checks, vectors and the bench, then the flow through placement, without timing repair,
# in a folder of its own, with its checks.
ci: model-check vectors-check bench
	$(MAKE) FLOW_WORK=$(CURDIR)/$(BUILD)/ci PLACE_QUICK=1 place check-floorplan-fails check-floorplan early

# MODEL
model-check:
	python3 model/test_pfdm_model.py

# The committed vectors must be exactly what the generator writes.
vectors-check:
	rm -rf $(BUILD)/vectors
	python3 model/gen_vectors.py --out $(BUILD)/vectors
	for run in $(BUILD)/vectors/*/; do diff -r -q $$run tests/cases/$$(basename $$run) || exit 1; done

# Murphi models, outside CI.
model:
	bash scripts/run_models.sh

# BENCH
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/bench

# SIGNOFF
signoff: place
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/full

clean:
	rm -rf $(BUILD)/*

FORCE:
