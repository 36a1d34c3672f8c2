PYTHON ?= python3
THREADS ?= 8
CONFIG := signoff/qru.toml
export TMPDIR := /tmp

.PHONY: all test model cases units bench function early floorplan-check ci place power-sources layout views views-selftest checks signoff

all: place

# MODEL AND CASES
model:
	PYTHONPATH=model $(PYTHON) -m pytest -q tests/test_model.py

cases:
	PYTHONPATH=model $(PYTHON) -m qru_model.cases tests/cases

# UNIT BENCHES
units:
	bash tests/units/run.sh
	bash tests/units/periph_run.sh
	bash tests/units/core_run.sh

test: model units

# SIGN-OFF GROUPS
bench:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/function

# PHYSICAL FLOW
place:
	$(MAKE) -C flow place THREADS=$(THREADS)

early: place
	signoff run $(CONFIG) -j $(THREADS) --early build/flow/3_3_place_detail.odb --out build/signoff/early

floorplan-check: place
	$(PYTHON) scripts/check_floorplan.py build/flow

# The IR-drop feed points follow the power grid; the file is committed.
power-sources: place
	openroad -python -exit scripts/power_sources.py build/flow/2_2_pdn.odb signoff/qru.power.toml

layout:
	$(MAKE) -C flow final gds THREADS=$(THREADS)

# The hand-off views of the final layout and their own checks
views: layout
	$(MAKE) -C flow views THREADS=$(THREADS)

# Each bad copy of a view must fail its own check (after make views).
views-selftest:
	bash tests/checks/selftest_views.sh

# SIGN-OFF
# The full sign-off run and the project's own checks on the final layout.
# Every check runs, and the target fails if any of them failed.
checks: layout
	bash scripts/run_checks.sh

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_ARGS ?=

signoff: layout
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	bash scripts/run_checks.sh || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
ci: test function place early floorplan-check
