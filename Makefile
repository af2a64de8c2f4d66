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

.PHONY: synth floorplan pdn place flow-check ci-flow early test model-test cases bench mutants FORCE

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants: cases
	signoff run $(SIGNOFF_CONFIG) --only mutants -j 8 --out build/signoff/mutants

FORCE:
