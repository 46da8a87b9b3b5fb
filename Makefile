SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD    ?= build
SIGNOFF  ?= signoff
CONFIG    = signoff/potoo_fdm.toml

include flow/flow.mk
include eco/b0.mk

.PHONY: ci model model-check vectors-check formal bench bench-random signoff own-checks scan-shift layout-figures reset-xcheck clean FORCE

# CI
# Model self-checks, vectors, B0's derived files and the failing runs of its goals, the release
# engine proof, the four-state reset run, the bench from random register values and the bench with
# its goals, then the flow through placement, without timing repair, in a folder of its own, with
# its checks and the early run of both configurations.
ci: model-check vectors-check b0-derived-check b0-goals-fails formal reset-xcheck bench-random bench
	$(MAKE) FLOW_WORK=$(CURDIR)/$(BUILD)/ci PLACE_QUICK=1 place check-floorplan-fails check-floorplan early b0-early

# MODEL
model-check:
	python3 model/test_pfdm_model.py

# The committed vectors must be exactly what the generator writes.
vectors-check:
	rm -rf $(BUILD)/vectors
	python3 model/gen_vectors.py --out $(BUILD)/vectors
	for run in $(BUILD)/vectors/*/; do diff -r -q $$run tests/cases/$$(basename $$run) || exit 1; done

# FORMAL
# The release engine's head invariant, then its reachable variant, which must fail with a trace,
# and its register copies against their originals.
# The realigner's ready copies against ra_ready, then a variant with the port gate a cycle late,
# which must fail.
formal:
	FORMAL_BUILD=$(BUILD)/formal sh scripts/run_formal.sh prove
	FORMAL_BUILD=$(BUILD)/formal sh scripts/run_formal.sh reachable > $(BUILD)/formal/reachable.txt; \
	status=$$?; cat $(BUILD)/formal/reachable.txt; [ $$status -ne 0 ]
	grep -q '^formal reachable: FAIL (probe assertion fails' $(BUILD)/formal/reachable.txt
	@echo "reachable variant fails, as it must"
	FORMAL_BUILD=$(BUILD)/formal sh scripts/run_formal.sh copies
	cd formal && timeout 300 sby -f -d $(abspath $(BUILD))/formal/realign_prove realign.sby prove > /dev/null
	grep -q 'DONE (PASS' $(BUILD)/formal/realign_prove/logfile.txt
	cd formal && timeout 300 sby -f -d $(abspath $(BUILD))/formal/realign_late realign.sby late > /dev/null; [ $$? -eq 2 ]
	grep -q 'failed assertion pfdm_realign_probe' $(BUILD)/formal/realign_late/logfile.txt
	@echo "realigner ready copies proved; the late-gate variant fails, as it must"

# Murphi models, outside CI. Each model must pass, and each copy with one rule constant set false
# must fail with the error listed for it in the script.
model:
	MODEL_BUILD=$(abspath $(BUILD))/murphi bash scripts/run_models.sh

# BENCH
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage,goals --out $(BUILD)/signoff/bench

# Every bench run from random register and memory values, on two fixed seeds, so that no assertion
# leans on the zeros that Verilator starts from.
bench-random:
	RANDOM_BUILD=$(BUILD)/bench_random bash scripts/bench_random.sh

# SIGNOFF
# A0's sign-off run and own checks, then B0 built from A0's final database, with its goals derived
# from that database, and signed off with its own configuration and checks. Every check runs, and
# any failure fails.
signoff: gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) --record --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) -k own-checks || status=1; \
	if $(MAKE) b0; then \
	  $(SIGNOFF) run $(B0_CONFIG) --record --out $(BUILD)/signoff/b0 || status=1; \
	  $(MAKE) -k b0-own-checks || status=1; \
	else \
	  status=1; \
	fi; \
	exit $$status

own-checks: scan-shift layout-figures reset-xcheck

# Shift through every chain of the layout netlist.
scan-shift: $(FLOW_RESULTS)/6_final.odb
	scripts/scan_shift.sh

# Utilization, SLVT share, hold-buffer area, port-register skew and the B0 exposure.
layout-figures: $(FLOW_RESULTS)/6_final.odb
	CHECK_ODB=$< $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/layout_figures.tcl RUN_LOG_NAME_STEM=layout_figures

# No control output unknown after reset, in four-state simulation.
reset-xcheck:
	sh scripts/reset_xcheck.sh

clean:
	rm -rf $(BUILD)/*

FORCE:
