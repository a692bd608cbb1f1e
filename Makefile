# ----------------------------------------------------------------------------
# Makefile  Build, test and release targets
# ----------------------------------------------------------------------------
SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON      ?= python3
BUILD       ?= build
export BUILD
KEYED       := $(PYTHON) scripts/keyed.py
export PYTHONPATH := $(CURDIR)/model

include flow/settings.mk

RTL_FILES   := $(shell cat rtl/files.f)
SIM_FILES   := $(shell cat sim/ecp5/files.f)
MODEL_SRC   := model/mmtp_model

.PHONY: test lint model-test pins-test eclk-test carry-test sta-test prims-test unit-test tb smoke synth pack \
        planted bugcheck-rtl bugcheck-constraint flow-check model pnr sta release readout-rate coverage

# ----------------------------------------------------------------------------
# CI test set
# ----------------------------------------------------------------------------
# Run as make -j3 test: synthesis then runs beside the simulations.
test: flow-check lint model-test pins-test eclk-test carry-test sta-test prims-test unit-test tb pack planted
	@echo "make test: all stages passed"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
flow-check:
	$(PYTHON) scripts/check_flow.py
	tests/flow/run_flow_tests.sh
	$(PYTHON) scripts/check_docs.py doc/*.rst tb/top/README.rst
	if $(PYTHON) scripts/check_docs.py tests/cases/docs/bad_substitution.rst > /dev/null; then \
	    echo "check_docs.py passed a document with an undefined substitution"; exit 1; fi

lint:
	verilator --lint-only -Wall --timing -Irtl -Isim/ecp5 \
	    flow/lint.vlt $(SIM_FILES) $(RTL_FILES) --top-module mmtp_top

model-test:
	$(PYTHON) -m pytest -q model/tests

pins-test:
	tests/pins/run_pin_tests.sh

eclk-test:
	tests/eclk/run_eclk_tests.sh

carry-test:
	tests/carry/run_carry_tests.sh

sta-test:
	tests/sta/run_sta_tests.sh

prims-test:
	sim/ecp5/tests/run.sh

unit-test:
	tb/unit/run_all.sh

tb:
	TB_BUILD=$(BUILD)/tb tb/top/run_all.sh

# ----------------------------------------------------------------------------
# Table images
# ----------------------------------------------------------------------------
tables:
	$(KEYED) tables --in $(MODEL_SRC) -- sh -c '$(PYTHON) -m mmtp_model tables --out $$STAGE' | tail -n1 > $(BUILD)/tables.path

# ----------------------------------------------------------------------------
# Synthesis and packing
# ----------------------------------------------------------------------------
synth: tables
	mkdir -p $(BUILD)
	$(KEYED) synth --in rtl flow/synth.sh flow/settings.mk scripts/carry_chains.py scripts/check_start.py $(MODEL_SRC) -- flow/synth.sh "$$(cat $(BUILD)/tables.path)" | tail -n1 > $(BUILD)/synth.path
	cat "$$(cat $(BUILD)/synth.path)/stat.txt" | tail -n 40

pack: synth
	flow/pack.sh "$$(cat $(BUILD)/synth.path)"

smoke: synth
	tb/top/run_smoke.sh "$$(cat $(BUILD)/synth.path)"

# ----------------------------------------------------------------------------
# Planted bugs
# ----------------------------------------------------------------------------
planted:
	$(PYTHON) scripts/plant_bugs.py run

TB_QUICK    := r1_three_roads r3_split trains r5_orbit_924

bugcheck-rtl: lint unit-test
	TB_BUILD=$(BUILD)/tb tb/top/run_all.sh $(TB_QUICK)

bugcheck-constraint: flow-check pins-test eclk-test

# ----------------------------------------------------------------------------
# Outside CI
# ----------------------------------------------------------------------------
model:
	$(MAKE) -C murphi

pnr: synth
	flow/pnr.sh "$$(cat $(BUILD)/synth.path)" $(PNR_SEEDS)

# Timing check tests, then the seeds of a routed stage when STAGE is given
sta:
	tests/sta/run_sta_tests.sh
	status=0; for seed in $(if $(STAGE),$(PNR_SEEDS)); do \
	    flow/sta.sh "$(STAGE)/seed$$seed" || status=1; \
	done; exit $$status

# Line coverage of the RTL over the top-level cases
coverage:
	TB_COVERAGE=1 TB_BUILD=$(BUILD)/tb_coverage tb/top/run_all.sh || true
	$(PYTHON) scripts/coverage.py $(BUILD)/tb_coverage

release: test model pnr smoke coverage readout-rate
	tb/top/run_all.sh --long

# Readout at one accept per 400 crossings in bursts of eight, full occupancy
readout-rate:
	TB_BUILD=$(BUILD)/tb TB_TIMEOUT=5400 tb/top/run_case.sh tests/cases/top/rate/readout_rate.cfg
	cat $(BUILD)/tb/readout_rate/readout_report.txt
