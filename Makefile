# Toulonet-AFS build

SHELL := /bin/bash
SIGNOFF ?= signoff

include tools/afs.mk
include tools/tests.mk
include tools/signoff.mk
include model/model.mk

.PHONY: all test bench check-lock flow-ci clean-signoff signoff power-sources mutant-proofs

all: place

# What CI runs on every landing
test: check-lock unit-tests power-up stale-table stopped-groups level-change group-return group-rejoin rejoin-in-step group-order group-numbering frame-clamp split-restart split-alone gds-layers-test bench flow-ci
	@echo "test: all checks passed"

# Locked limits, design description, testbench runs, mutants and, since RTL freeze, coverage
bench:
	$(SIGNOFF) run signoff/afs.toml --only lock,design,bench,mutants,coverage --out build/signoff_bench

# Proofs that surviving mutants change no port, run outside CI
mutant-proofs:
	@mkdir -p build/proofs
	@echo "mutant-proofs: number reset synchronizer without its second-stage reset"
	@sby -f tests/proofs/number_reset.sby -d build/proofs/number_reset prove > build/proofs/number_reset.log 2>&1 \
	  || { tail -20 build/proofs/number_reset.log; exit 1; }
	@grep -q 'DONE (PASS' build/proofs/number_reset.log || { tail -20 build/proofs/number_reset.log; exit 1; }
	@echo "mutant-proofs: number reset synchronizer PASS"
	@echo "mutant-proofs: write queue with the head-valid term of accept held at 0"
	@sby -f tests/proofs/queue_accept.sby -d build/proofs/queue_accept prove > build/proofs/queue_accept.log 2>&1 \
	  || { tail -20 build/proofs/queue_accept.log; exit 1; }
	@grep -q 'DONE (PASS' build/proofs/queue_accept.log || { tail -20 build/proofs/queue_accept.log; exit 1; }
	@echo "mutant-proofs: write queue PASS"

check-lock:
	$(SIGNOFF) validate signoff/afs.limits.toml

# Flow through global placement, its checks, equivalence and the early sign-off check
flow-ci: flow-checks floorplan-check equiv early

# Both revisions to GDS, the sign-off command and the project's own checks on each. It runs
# outside CI and needs up to 30 GB. The recipe leaves out $(MAKE) on purpose, since make runs such
# a line even under -n, and the script calls make itself.
signoff:
	@SIGNOFF="$(SIGNOFF)" ROUTED_NETLIST="$(ROUTED_NETLIST)" bash scripts/signoff.sh

# Feed points of the IR check at the met5 strap ends, from the routed DEF. The result is committed
# so that the sign-off configuration reads without a build.
power-sources: $(FLOW_DIR)/08_final.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $< signoff/afs.power.toml

# Mask layers that the ECO revision may change: the metals, their vias and the contact from li1
# to met1, on which the router lands at cell pins
GDS_ALLOWED := mcon met1 via met2 via2 met3 via3 met4 via4 met5
GDS_THREADS ?= 4
.PHONY: gds-compare gds-layers-test

# Base and ECO revision GDS compared layer by layer; any other layer or a changed instance fails
gds-compare: $(FLOW_DIR)/afs.gds $(ECO_FLOW_DIR)/afs.gds scripts/gds_layers.py
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(FLOW_DIR)/afs.gds $(ECO_FLOW_DIR)/afs.gds --top afs \
	  --allow $(GDS_ALLOWED) --threads $(GDS_THREADS) --report $(ECO_FLOW_DIR)/gds_layers.txt

# The comparison on small layouts written by the test: a metal change passes, poly or a moved
# instance fails
gds-layers-test: scripts/gds_layers.py tests/gds_layers_test.py
	$(KLAYOUT_PYTHON) tests/gds_layers_test.py build/gds_layers_test
