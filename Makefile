# penacova-orc build and test targets
VENV   ?= .venv
PYTHON ?= $(if $(wildcard $(VENV)/bin/python),$(VENV)/bin/python,python3)
SEEDS  ?= 1 2 3 4
STRIPE_MIB ?= 48

.PHONY: setup test test-model test-docs lint test-lane test-cursor test-ingress test-sdram test-scheduler test-egress \
        test-top planted synth pack boot model pnr netlist-smoke four-state rate coverage release clean

setup:
	python3 -m venv $(VENV)
	$(VENV)/bin/python -m pip install --no-cache-dir --disable-pip-version-check -q -r requirements-test.txt

# CI: every check below, with synthesis and packing of the whole design
test:
	PYTHON=$(PYTHON) bash scripts/test_all.sh

test-model:
	$(PYTHON) -m pytest -q tests/model

test-docs:
	$(PYTHON) scripts/check_docs.py doc/*.rst

lint:
	bash scripts/lint.sh

test-lane:
	$(PYTHON) scripts/run_suite.py lane -- bash tb/lane/run.sh

test-cursor:
	$(PYTHON) scripts/run_suite.py cursor -- bash tb/cursor/run.sh

test-ingress:
	$(PYTHON) scripts/run_suite.py ingress -- bash tb/ingress/run.sh

test-sdram:
	$(PYTHON) scripts/run_suite.py sdram -- bash tb/sdram/run.sh
	$(PYTHON) scripts/run_suite.py sdram_unit -- bash tb/sdram_unit/run.sh

test-scheduler:
	$(PYTHON) scripts/run_suite.py scheduler -- bash tb/scheduler/run.sh

test-egress:
	$(PYTHON) scripts/run_suite.py egress -- sh tb/egress/run.sh

test-top:
	$(PYTHON) scripts/run_suite.py top -- bash tb/top/run.sh

planted:
	$(PYTHON) scripts/plant_bugs.py run

synth:
	bash flow/synth.sh

pack: synth
	bash scripts/check_pack.sh build/top/penacova_top.json

# Outside CI
# Golden and update images from a routed configuration (GOLDEN_CONFIG, UPDATE_CONFIG)
boot:
	PYTHON=$(PYTHON) bash flow/boot_images.sh

model:
	bash scripts/run_models.sh

# Top-level testbench on the synthesized netlist, which is synthesized first when it is missing or out of date
netlist-smoke:
	$(PYTHON) scripts/run_suite.py netlist_smoke -- bash tb/netlist/run.sh smoke

four-state:
	$(PYTHON) scripts/run_suite.py four_state -- bash tb/netlist/run.sh four-state

# Seeds run side by side, and any seed that fails fails the target
pnr:
	pids=""; for seed in $(SEEDS); do PYTHON=$(PYTHON) bash flow/pnr.sh --seed $$seed --no-synth & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# Three back-to-back stripes of each rate scenario, full length unless STRIPE_MIB says otherwise
rate:
	BUILD=build/rate bash tb/top/run.sh --scenario rate_mixed --scenario rate_dictionary --scenario rate_dense \
	    --wall 0 --stripe-mib $(STRIPE_MIB)

# Line coverage of rtl/ over the CI top-level scenarios and every unit testbench, against 90%
coverage:
	PYTHON=$(PYTHON) bash scripts/coverage.sh

release: synth pnr model netlist-smoke four-state
	bash tb/lane/run.sh --long --seeds 1000
	bash tb/top/run.sh --release
	$(MAKE) rate coverage

clean:
	rm -rf build/*
