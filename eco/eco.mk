ECO_DIR ?= build/eco
ECO_PERIOD ?= 11.111
ECO_BASE ?= $(FLOW_DIR)/6_final.odb
ECO_LOGS = $(ECO_DIR)/logs
# rounds that the revision takes, at most three, each with its script
# eco/roundN.tcl; the last one's database is copied to final.odb and final.gds
ECO_ROUNDS ?= 1 2
ECO_FINAL = $(ECO_DIR)/final
ECO_VIEWS = $(ECO_DIR)/handoff

ECO_INPUT_1 = $(ECO_BASE)
ECO_INPUT_2 = $(ECO_DIR)/round1.odb
ECO_INPUT_3 = $(ECO_DIR)/round2.odb

.PHONY: eco eco-views eco-clock-check eco-frozen eco-frozen-bad eco-handoff handoff

eco: $(ECO_FINAL).gds
	@cat $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/reports/round$(round).txt)

$(ECO_FINAL).gds: $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round$(round).gds)
	cp $(ECO_DIR)/round$(lastword $(ECO_ROUNDS)).odb $(ECO_FINAL).odb
	cp $(ECO_DIR)/round$(lastword $(ECO_ROUNDS)).gds $(ECO_FINAL).gds

# Each round extracts its input at every corner and repairs it at the ECO's
# period. Its stamp holds the input database, so a round reruns whenever an
# earlier one changed its output. A round that stops with status 3 has
# named nets without router access (eco/eco.tcl) and runs again. A round
# that changes nothing copies its input with the input's date, so its
# database is touched, or make would count it older than its stamp and run
# the round again.
define eco_round
$(ECO_DIR)/round$(1).hash: $(ECO_INPUT_$(1)) FORCE
	@$$(STAMP) $$@ $(ECO_INPUT_$(1)) eco/round$(1).tcl eco/round1.tcl eco/eco.tcl flow/repair_extracted.tcl flow/pin_patch.tcl flow/clock_guides.tcl flow/extract.tcl \
	    $$(SETUP) $$(SDC) ECO_PERIOD=$$(ECO_PERIOD) THREADS=$$(THREADS) POST_ROUTE_THREADS=$$(POST_ROUTE_THREADS)

$(ECO_DIR)/round$(1).odb: $(ECO_DIR)/round$(1).hash
	@mkdir -p $$(ECO_LOGS) $(ECO_DIR)/round$(1)
	for corner in $$(CORNERS); do \
	    EXTRACT_CORNER=$$$$corner EXTRACT_DB=$(ECO_INPUT_$(1)) EXTRACT_SPEF=$(ECO_DIR)/round$(1)/$$$$corner.spef \
	        FLOW_DIR=$(ECO_DIR) $$(OPENROAD) flow/extract.tcl > $$(ECO_LOGS)/round$(1)_extract_$$$$corner.log 2>&1 || \
	        { tail -20 $$(ECO_LOGS)/round$(1)_extract_$$$$corner.log; exit 1; }; \
	done
	rm -f $(ECO_DIR)/reports/round$(1)_access.txt
	for attempt in 1 2 3 4 5; do \
	    FLOW_DIR=$(ECO_DIR) THREADS=$$(POST_ROUTE_THREADS) ECO_PERIOD=$$(ECO_PERIOD) ECO_INPUT=$(ECO_INPUT_$(1)) \
	        ECO_SPEF_DIR=$(ECO_DIR)/round$(1) ECO_OUTPUT=$$@ ECO_ACCESS_FILE=$(ECO_DIR)/reports/round$(1)_access.txt \
	        $$(OPENROAD) eco/round$(1).tcl > $$(ECO_LOGS)/round$(1)_$$$$attempt.log 2>&1; status=$$$$?; \
	    [ $$$$status -eq 3 ] || break; \
	done; \
	[ $$$$status -eq 0 ] || { tail -20 $$(ECO_LOGS)/round$(1)_$$$$attempt.log; exit 1; }
	@touch $$@
	@cat $(ECO_DIR)/reports/round$(1).txt

$(ECO_DIR)/round$(1).gds: $(ECO_DIR)/round$(1).odb
	$$(call eco_gds,round$(1))
endef

# GDS from the round's DEF, as the base streams its own
ECO_KLAYOUT_TECH = $(ECO_DIR)/klayout.lyt
define eco_gds
$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
    --output $(ECO_KLAYOUT_TECH) --reference-dir $(ECO_DIR) \
    --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
    $(abspath $(ECO_DIR)/views/$(SRAM_MASTER).lef)
klayout -zz -rd design_name=nolana_vnf -rd in_def=$(ECO_DIR)/$(1).def \
    -rd in_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_MASTER).gds" \
    -rd seal_file="" -rd out_file=$(ECO_DIR)/$(1).part.gds -rd tech_file=$(ECO_KLAYOUT_TECH) -rd layer_map="" \
    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LOGS)/$(1)_gds.log 2>&1 || (tail -20 $(ECO_LOGS)/$(1)_gds.log; exit 1)
@! grep -E '^\[(ERROR|WARNING)\]' $(ECO_LOGS)/$(1)_gds.log
mv $(ECO_DIR)/$(1).part.gds $(ECO_DIR)/$(1).gds
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

# hand-off views of the ECO revision, as make views writes the base's
eco-views: $(ECO_VIEWS)/nolana_vnf.lef

$(ECO_VIEWS)/nolana_vnf.lef: $(ECO_FINAL).gds flow/views.tcl flow/check_shift_view.tcl scripts/pin_order.tcl $(SDC)
	@mkdir -p $(ECO_VIEWS)
	for corner in $(CORNERS); do \
	    FLOW_DIR=$(ECO_DIR) VIEW_CORNER=$$corner VIEW_DB=$(ECO_FINAL).odb VIEW_OUT=$(ECO_VIEWS) VIEW_PERIOD=$(ECO_PERIOD) \
	        VIEW_REVISION=eco $(OPENROAD) flow/views.tcl > $(ECO_LOGS)/views_$$corner.log 2>&1 || \
	        { tail -20 $(ECO_LOGS)/views_$$corner.log; rm -f $@; exit 1; }; \
	    for view in nolana_vnf_$$corner.spef nolana_vnf_$$corner.lib; do \
	        test -s $(ECO_VIEWS)/$$view || { echo "no $(ECO_VIEWS)/$$view"; rm -f $@; exit 1; }; \
	    done; \
	done
	@for view in nolana_vnf.lef nolana_vnf.sdc nolana_vnf_shift.sdc nolana_vnf.v nolana_vnf_pins.csv; do \
	    test -s $(ECO_VIEWS)/$$view || { echo "no $(ECO_VIEWS)/$$view"; rm -f $@; exit 1; }; \
	done
	cp $(ECO_FINAL).gds $(ECO_VIEWS)/nolana_vnf.gds

# committed pin order and timing models of both revisions, copied from the
# views just built; the base's views write the pin order too
$(VIEWS)/nolana_vnf.lef: scripts/pin_order.tcl

handoff: views
	@mkdir -p handoff
	cp $(VIEWS)/nolana_vnf_pins.csv handoff/nolana_vnf_pins.csv
	for corner in $(CORNERS); do cp $(VIEWS)/nolana_vnf_$$corner.lib handoff/nolana_vnf_base_$$corner.lib; done

eco-handoff: eco-views
	cmp $(ECO_VIEWS)/nolana_vnf_pins.csv handoff/nolana_vnf_pins.csv
	for corner in $(CORNERS); do cp $(ECO_VIEWS)/nolana_vnf_$$corner.lib handoff/nolana_vnf_eco_$$corner.lib; done

# clock insertion delay and skew of the final ECO database at every corner,
# on the SPEF of its views. The check reads the constraints at the base's
# period from flow/setup.tcl; the clock arrivals that it measures do not
# depend on the period.
eco-clock-check: eco-views
	@for corner in $(CORNERS); do \
	    CHECK_CORNER=$$corner CHECK_DB=$(ECO_FINAL).odb CHECK_SPEF=$(ECO_VIEWS)/nolana_vnf_$$corner.spef \
	        FLOW_DIR=$(ECO_DIR) $(OPENROAD) flow/check_clock.tcl \
	        > $(ECO_LOGS)/clock_check_$$corner.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|clock)' $(ECO_LOGS)/clock_check_$$corner.log; \
	    [ $$status -eq 0 ] && grep -q '^CHECK PASS$$' $(ECO_LOGS)/clock_check_$$corner.log || failed="$$failed $$corner"; \
	done; \
	[ -z "$$failed" ] || { echo "clock check failed at:$$failed"; exit 1; }

# flops, macros, supply grid and clock tree of an ECO database against the base
ECO_CHECK_DB ?= $(ECO_FINAL).odb

eco-frozen: $(ECO_CHECK_DB)
	@mkdir -p $(ECO_LOGS)
	@FROZEN_BASE=$(ECO_BASE) FROZEN_DB=$(ECO_CHECK_DB) $(OPENROAD) scripts/eco_frozen.tcl \
	    > $(ECO_LOGS)/frozen.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|FROZEN)' $(ECO_LOGS)/frozen.log; \
	    [ $$status -eq 0 ] && grep -q '^FROZEN PASS$$' $(ECO_LOGS)/frozen.log

# the same check on a copy of the base with one flop moved, which must fail
eco-frozen-bad: $(ECO_BASE)
	@mkdir -p $(ECO_LOGS) $(ECO_DIR)/bad
	FAULT_IN=$(ECO_BASE) FAULT_OUT=$(ECO_DIR)/bad/moved_flop.odb $(OPENROAD) tests/eco/move_flop.tcl \
	    > $(ECO_LOGS)/move_flop.log 2>&1 || (tail -20 $(ECO_LOGS)/move_flop.log; exit 1)
	@grep '^moved' $(ECO_LOGS)/move_flop.log
	@FROZEN_BASE=$(ECO_BASE) FROZEN_DB=$(ECO_DIR)/bad/moved_flop.odb $(OPENROAD) scripts/eco_frozen.tcl \
	    > $(ECO_LOGS)/frozen_bad.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|FROZEN)' $(ECO_LOGS)/frozen_bad.log; \
	    [ $$status -eq 1 ] && grep -q '^FAIL flops: 1 ' $(ECO_LOGS)/frozen_bad.log && grep -q '^FROZEN FAIL$$' $(ECO_LOGS)/frozen_bad.log
