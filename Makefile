# test is what CI runs; model, coverage, fullrun, netlist, pnr and release run outside it
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
REFMODEL := $(BUILD)/ref/refmodel
REF_SOURCES := $(wildcard model/ref/*.cpp) $(wildcard model/ref/*.h)

SUITES := pins ref hash lint unit core bank synth design toptb mutations hold crossings

.PHONY: test model fullrun pnr release clean $(addprefix suite-,$(SUITES))

# the model is built once here, because the suites that use it run side by side
test: $(REFMODEL)
	tools/run_suites.sh $(SUITES)

# reference model
$(REFMODEL): $(REF_SOURCES)
	mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -Wextra -o $@ $(filter %.cpp,$^)

suite-pins:
	tests/pins/run_negative.sh

# the flow's timing check on two small routed designs, one with a hold violation
suite-hold:
	tests/hold/run.sh

# the crossing and I/O checks on small routed designs and broken inputs, and the path of PLL 0's reference
suite-crossings:
	tests/cases/crossings/run.sh

suite-ref: $(REFMODEL)
	tests/ref/run.sh

suite-hash: $(REFMODEL)
	python3 tests/ref/siphash_check.py

suite-lint:
	tools/lint.sh

suite-unit:
	tb/unit/run.sh

suite-core:
	tb/unit/run_core.sh

suite-unit-rgmii:
	tb/unit/run.sh rgmii

suite-unit-sdram:
	tb/unit/run.sh sdram

suite-unit-host:
	tb/unit/run.sh host

suite-mutations:
	tools/run_mutations.sh

suite-toptb: $(REFMODEL)
	tb/top/run.sh

# the cache bank's own bench: rules against the reference model and the bank scenarios
suite-bank:
	@if tb/unit/cache_bank/dev_run.sh; then echo "bank: 1 passed, 0 failed"; \
	else echo "bank: 0 passed, 1 failed"; exit 1; fi

suite-design:
	flow/pack.sh

suite-synth:
	tools/synth_units.sh

# protocol models, outside CI
model:
	model/murphi/run.sh

# line coverage of the RTL by the Verilator benches, outside CI
.PHONY: coverage
coverage:
	tools/coverage.sh

# long top-level runs at the full table size and the worst rate, outside CI
fullrun: $(REFMODEL)
	tools/full_runs.sh

# the top-level testbench on the synthesized netlist, outside CI
.PHONY: netlist
netlist: $(REFMODEL)
	tools/netlist_smoke.sh

# place and route of seeds 1 to 4 side by side, after one synthesis
pnr:
	flow/synthesize.sh
	for seed in 1 2 3 4; do flow/place_route.sh $$seed & done; \
	status=0; for job in 1 2 3 4; do wait -n || status=1; done; exit $$status

# every result outside CI, from a clean checkout
release: test model coverage fullrun pnr netlist

clean:
	rm -rf $(BUILD)/*
