FLOW_DIR ?= build/flow
PYRAMID_LEVELS ?= 3
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
CORE_WIDTH ?=
CORE_HEIGHT ?=
CORE_UTILIZATION ?=
THREADS ?= 4

export FLOW_DIR PYRAMID_LEVELS RTL_FILES CORE_WIDTH CORE_HEIGHT CORE_UTILIZATION THREADS
export TMPDIR = /tmp

STAMP = sh flow/stamp.sh
OPENROAD = openroad -no_init -exit
LOGS = $(FLOW_DIR)/logs
SETUP = flow/setup.tcl
SDC = constraints/func.sdc constraints/shift.sdc
OUTLINE = CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) CORE_UTILIZATION=$(CORE_UTILIZATION)

.PHONY: synth floorplan pdn place flow-check ci-flow early picture test model-test cases bench mutants FORCE

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/3_pdn.odb
place: $(FLOW_DIR)/4_place.odb

# stages rerun when the digest of their inputs changes
$(FLOW_DIR)/synth.hash: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/abc.script $(SETUP) PYRAMID_LEVELS=$(PYRAMID_LEVELS)

$(FLOW_DIR)/floorplan.hash: $(FLOW_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(SETUP) $(SDC) $(OUTLINE) THREADS=$(THREADS)

$(FLOW_DIR)/pdn.hash: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(SETUP) THREADS=$(THREADS)

$(FLOW_DIR)/place.hash: $(FLOW_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $(FLOW_DIR)/3_pdn.odb flow/place.tcl $(SETUP) $(SDC) THREADS=$(THREADS)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.hash
	@mkdir -p $(LOGS)
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	@cat $(FLOW_DIR)/reports/synth_cells.txt

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)
	@cat $(FLOW_DIR)/reports/floorplan.txt

$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/pdn.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || (tail -20 $(LOGS)/3_pdn.log; exit 1)

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/place.hash
	@mkdir -p $(LOGS)
	$(OPENROAD) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || (tail -20 $(LOGS)/4_place.log; exit 1)
	@cat $(FLOW_DIR)/reports/place.txt

flow-check: $(FLOW_DIR)/4_place.odb
	$(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/flow_check.log | grep -E '^(PASS|FAIL|CHECK)'; \
	    grep -q '^CHECK PASS$$' $(LOGS)/flow_check.log

# a constraint that matches nothing is only a warning in the timer
ci-flow: place
	@! grep -H 'WARNING STA-[0-9]*\] .* not found' $(LOGS)/2_floorplan.log $(LOGS)/3_pdn.log $(LOGS)/4_place.log
	$(MAKE) flow-check
	$(MAKE) early

# layout picture of the placed database, cells coloured by unit where their names keep it
picture: $(FLOW_DIR)/4_place.odb
	PICTURE_DB=$(FLOW_DIR)/4_place.odb $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1
	klayout -zz -r flow/picture.py -rd listing=$(FLOW_DIR)/reports/picture.txt \
	    -rd scratch=$(FLOW_DIR)/picture.gds -rd image=runs/place.png -rd width=1200 -rd height=780

early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.odb --out build/signoff/early

# tests
PYTHON ?= python3
SIGNOFF_CONFIG = signoff/nolana_vnf.toml

test: model-test bench

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/model

cases:
	$(PYTHON) tests/cases/generate.py --out build/cases

bench: cases
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,goals --out build/signoff/bench

mutants: cases
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 8 --out build/signoff/mutants

# own checks
# own-latency reads the logs of the last make bench, and OWN_NETLIST adds a gate-level reset run
OWN_NETLIST ?=
OWN_ODB ?= $(FLOW_DIR)/4_place.odb
OWN_BENCH_LOGS ?= build/signoff/bench/bench

.PHONY: own-checks own-reset own-latency own-utilization coverage

own-checks: own-reset own-latency own-utilization

own-reset:
	$(PYTHON) scripts/reset_x.py
	$(if $(OWN_NETLIST),$(PYTHON) scripts/reset_x.py --netlist $(OWN_NETLIST))

own-latency:
	$(PYTHON) scripts/latency.py $(OWN_BENCH_LOGS)

own-utilization:
	@mkdir -p build/own
	@UTILIZATION_DB=$(OWN_ODB) $(OPENROAD) scripts/utilization.tcl > build/own/utilization.log 2>&1; \
	    status=$$?; grep '^UTILIZATION' build/own/utilization.log; \
	    if [ $$status -ne 0 ] || ! grep -q '^UTILIZATION PASS$$' build/own/utilization.log; then \
	        grep -q '^UTILIZATION FAIL' build/own/utilization.log || \
	            echo "UTILIZATION FAIL: openroad stopped with status $$status, see build/own/utilization.log"; \
	        exit 1; \
	    fi

coverage: cases
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

FORCE:
