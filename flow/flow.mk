# Funchal-SDE flow through detailed placement

FLOW_DIR ?= build/flow
export FLOW_DIR
FLOW_DESIGN ?= design.json
FLOW_LANES ?= 2
# Thread counts are pinned, since placement and routing repeat exactly only at one count. Run
# route-11 and later use these; CI sets its own.
FLOW_THREADS ?= 12
export FLOW_THREADS
# 1 places without the timing-driven mode (CI's own build only)
FLOW_PLACE_QUICK ?= 0
export FLOW_PLACE_QUICK
# Stage whose database the placed-design checks read: 5_place, or 5_gplace in CI's own build
FLOW_PLACED ?= 5_place
export FLOW_PLACED
FLOW_RTL = $(shell python3 -c "import json;print(' '.join(json.load(open('$(FLOW_DESIGN)'))['files']))" 2>/dev/null)
FLOW_OPENROAD := openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)
FLOW_COMMON := flow/settings.tcl flow/open.tcl flow/layer_rc.tcl
FLOW_SDC := $(wildcard constraints/*.sdc)

# Run one stage, keep its log, and note its run time
define flow_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "$(1): running, log in $(FLOW_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	if ! $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1; then \
	    tail -20 $(FLOW_DIR)/logs/$(1).log; echo "$(1): FAILED"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_DIR)/reports/runtimes.txt; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: synth floorplan scan pdn gplace place resize check-placed check-placed-bad check-floorplan check-floorplan-bad flow-clean

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/3_scan.odb
pdn: $(FLOW_DIR)/4_pdn.odb
gplace: $(FLOW_DIR)/5_gplace.odb
place: $(FLOW_DIR)/5_place.odb
resize: $(FLOW_DIR)/5_resize.odb

# Keep each stage's source inputs as a content sum, so that a fresh checkout, whose files all carry
# new dates, reruns only the stages whose inputs really changed. The scratch file carries the shell's
# process number, so that two makes that visit one stamp at once (CI's checks) don't race.
define flow_inputs
$(FLOW_DIR)/stamps/$(1).sum: FORCE
	@mkdir -p $(FLOW_DIR)/stamps
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo "LANES=$(FLOW_LANES)"; $(if $(3),echo "$(3)";) } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call flow_inputs,1_synth,$(FLOW_DESIGN) $(FLOW_RTL) flow/synth.tcl flow/settings.tcl flow/abc_area.script))
$(eval $(call flow_inputs,2_floorplan,flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC)))
$(eval $(call flow_inputs,3_scan,flow/scan.tcl $(FLOW_COMMON)))
$(eval $(call flow_inputs,4_pdn,flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call flow_inputs,5_gplace,flow/gplace.tcl flow/placement_checks.tcl $(FLOW_COMMON) $(FLOW_SDC),PLACE_QUICK=$(FLOW_PLACE_QUICK)))
$(eval $(call flow_inputs,5_place,flow/place.tcl flow/placement_checks.tcl $(FLOW_COMMON) $(FLOW_SDC)))
$(eval $(call flow_inputs,5_resize,flow/resize.tcl $(FLOW_COMMON) $(FLOW_SDC)))

.PHONY: FORCE
FORCE:

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/stamps/1_synth.sum
	$(call flow_stage,1_synth,env LANES=$(FLOW_LANES) RTL_FILES="$(FLOW_RTL)" yosys -c flow/synth.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/synth.v $(FLOW_DIR)/stamps/2_floorplan.sum
	$(call flow_stage,2_floorplan,$(FLOW_OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/2_floorplan.odb $(FLOW_DIR)/stamps/3_scan.sum
	$(call flow_stage,3_scan,$(FLOW_OPENROAD) flow/scan.tcl)

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/3_scan.odb $(FLOW_DIR)/stamps/4_pdn.sum
	$(call flow_stage,4_pdn,$(FLOW_OPENROAD) flow/pdn.tcl)

# Placement runs in two sessions, which hand over the database and the chain report. The second
# reads the constraints and wire values again and goes on with the same commands.
$(FLOW_DIR)/5_gplace.odb: $(FLOW_DIR)/4_pdn.odb $(FLOW_DIR)/stamps/5_gplace.sum
	$(call flow_stage,5_gplace,$(FLOW_OPENROAD) flow/gplace.tcl)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/5_gplace.odb $(FLOW_DIR)/stamps/5_place.sum
	$(call flow_stage,5_place,$(FLOW_OPENROAD) flow/place.tcl)

$(FLOW_DIR)/5_resize.odb: $(FLOW_DIR)/5_place.odb $(FLOW_DIR)/stamps/5_resize.sum
	$(call flow_stage,5_resize,$(FLOW_OPENROAD) flow/resize.tcl)

# Every mode's SDC must match the placed design, and every endpoint must be timed in some mode. The
# three modes are targets of their own, so that make -j3 checks them side by side.
CHECK_MODES := func shift bist
.PHONY: $(addprefix check-mode-,$(CHECK_MODES))
check-placed: $(addprefix check-mode-,$(CHECK_MODES)) flow/check_placed.tcl
	tclsh flow/check_placed.tcl

$(addprefix check-mode-,$(CHECK_MODES)): check-mode-%: $(FLOW_DIR)/$(FLOW_PLACED).odb flow/check_mode.tcl
	$(call flow_stage,6_check_$*,env MODE=$* $(FLOW_OPENROAD) flow/check_mode.tcl)

# The placement stages' checks must fail on a turned SRAM and a cell off its supply, the mode check on
# a constraint that names a missing port, and check_placed.tcl on an endpoint that no mode constrains
PLACED_BAD := tests/cases/placed_bad
check-placed-bad: $(FLOW_DIR)/$(FLOW_PLACED).odb flow/placement_checks.tcl flow/check_mode.tcl flow/check_placed.tcl
	@mkdir -p $(FLOW_DIR)/reports
	@echo "check-placed-bad: damaged database"
	@if $(FLOW_OPENROAD) $(PLACED_BAD)/damage.tcl > $(FLOW_DIR)/reports/placed_bad_damage.txt 2>&1; then \
	    cat $(FLOW_DIR)/reports/placed_bad_damage.txt; echo "check-placed-bad: the damaged database passed"; exit 1; \
	elif ! grep -q "faces R90" $(FLOW_DIR)/reports/placed_bad_damage.txt || \
	    ! grep -q "1 supply pins are on no net" $(FLOW_DIR)/reports/placed_bad_damage.txt; then \
	    tail -5 $(FLOW_DIR)/reports/placed_bad_damage.txt; echo "check-placed-bad: the damaged database failed for another reason"; exit 1; \
	else grep "^checks:" $(FLOW_DIR)/reports/placed_bad_damage.txt; fi
	@echo "check-placed-bad: constraint on a missing port"
	@if env MODE=func_unmatched MODE_SDC=$(PLACED_BAD)/unmatched.sdc $(FLOW_OPENROAD) flow/check_mode.tcl \
	    > $(FLOW_DIR)/reports/placed_bad_unmatched.txt 2>&1; then \
	    cat $(FLOW_DIR)/reports/placed_bad_unmatched.txt; echo "check-placed-bad: the unmatched constraint passed"; exit 1; \
	elif ! grep -q "unmatched.sdc names objects that the placed design lacks" $(FLOW_DIR)/reports/placed_bad_unmatched.txt; then \
	    tail -5 $(FLOW_DIR)/reports/placed_bad_unmatched.txt; echo "check-placed-bad: the unmatched constraint failed for another reason"; exit 1; \
	else grep "^mode func_unmatched" $(FLOW_DIR)/reports/placed_bad_unmatched.txt; fi
	@echo "check-placed-bad: endpoint that no mode constrains"
	@if env FLOW_DIR=$(PLACED_BAD) tclsh flow/check_placed.tcl > $(FLOW_DIR)/reports/placed_bad_loose.txt 2>&1; then \
	    cat $(FLOW_DIR)/reports/placed_bad_loose.txt; echo "check-placed-bad: the loose endpoint passed"; exit 1; \
	elif ! grep -qx "no mode constrains 1 endpoints:" $(FLOW_DIR)/reports/placed_bad_loose.txt; then \
	    cat $(FLOW_DIR)/reports/placed_bad_loose.txt; echo "check-placed-bad: the loose endpoint failed for another reason"; exit 1; \
	else tail -2 $(FLOW_DIR)/reports/placed_bad_loose.txt; fi
	@echo "check-placed-bad: rejected as expected"

# On global placement the floorplan check takes utilization as a ceiling and leaves out the keep-outs
FLOORPLAN_STAGE = $(if $(filter 5_gplace,$(FLOW_PLACED)),--global-placement)

check-floorplan: $(FLOW_DIR)/$(FLOW_PLACED).odb
	python3 scripts/check_floorplan.py $(FLOW_DIR)/$(FLOW_PLACED).odb flow/settings.tcl $(FLOORPLAN_STAGE)

# The checker must reject settings that rotate an SRAM and put a port on the wrong side, and a growth
# after placement that puts the placed design's target below the design
check-floorplan-bad: $(FLOW_DIR)/$(FLOW_PLACED).odb
	@if python3 scripts/check_floorplan.py $(FLOW_DIR)/$(FLOW_PLACED).odb tests/cases/floorplan_bad/settings.tcl $(FLOORPLAN_STAGE) \
	    > $(FLOW_DIR)/reports/check_floorplan_bad.txt 2>&1; then \
	    cat $(FLOW_DIR)/reports/check_floorplan_bad.txt; echo "check-floorplan-bad: the bad settings passed"; exit 1; \
	fi
	@cat $(FLOW_DIR)/reports/check_floorplan_bad.txt
	@grep -q "faces R90" $(FLOW_DIR)/reports/check_floorplan_bad.txt && \
	    grep -q "dec_valid is listed on the west side" $(FLOW_DIR)/reports/check_floorplan_bad.txt || \
	    { echo "check-floorplan-bad: failed for another reason"; exit 1; }
	@if python3 scripts/check_floorplan.py $(FLOW_DIR)/$(FLOW_PLACED).odb tests/cases/floorplan_bad/growth.tcl $(FLOORPLAN_STAGE) \
	    > $(FLOW_DIR)/reports/check_floorplan_growth.txt 2>&1; then \
	    cat $(FLOW_DIR)/reports/check_floorplan_growth.txt; echo "check-floorplan-bad: the growth of a quarter passed"; exit 1; \
	fi
	@cat $(FLOW_DIR)/reports/check_floorplan_growth.txt
	@grep -qx "FAIL: utilization" $(FLOW_DIR)/reports/check_floorplan_growth.txt || \
	    { echo "check-floorplan-bad: the growth of a quarter failed for another reason"; exit 1; }
	@echo "check-floorplan-bad: rejected as expected"

flow-clean:
	rm -rf $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/synth.v $(FLOW_DIR)/*.odb $(FLOW_DIR)/abc.constr

# Clock tree and routing, on their own pinned thread count
.PHONY: cts hold groute droute eco eco2 eco3 eco4 eco5 eco6
FLOW_ROUTE_THREADS ?= 12
FLOW_ROUTE_OPENROAD := env FLOW_THREADS=$(FLOW_ROUTE_THREADS) openroad -exit -no_init -no_splash -threads $(FLOW_ROUTE_THREADS)

cts: $(FLOW_DIR)/6_cts.odb
groute: $(FLOW_DIR)/7_groute.odb
hold: $(FLOW_DIR)/6_hold.odb
droute: $(FLOW_DIR)/8_droute.odb
eco: $(FLOW_DIR)/8_eco.odb
eco2: $(FLOW_DIR)/8_eco2.odb
eco3: $(FLOW_DIR)/8_eco3.odb
eco4: $(FLOW_DIR)/8_eco4.odb
eco5: $(FLOW_DIR)/8_eco5.odb
eco6: $(FLOW_DIR)/8_eco6.odb

$(eval $(call flow_inputs,6_cts,flow/cts.tcl flow/clock_groups.tcl $(FLOW_COMMON) $(FLOW_SDC)))
$(eval $(call flow_inputs,6_hold,flow/hold.tcl flow/hold_shift.tcl flow/settings.tcl flow/layer_rc.tcl $(FLOW_SDC)))
$(eval $(call flow_inputs,7_groute,flow/groute.tcl $(FLOW_COMMON) $(FLOW_SDC)))
$(eval $(call flow_inputs,8_droute,flow/droute.tcl $(FLOW_COMMON)))
$(eval $(call flow_inputs,8_eco,flow/eco_extract.tcl flow/eco.tcl flow/clock_groups.tcl flow/spef_subset.py flow/check_routed.tcl flow/eco_check.tcl flow/eco_checks.sh flow/eco_guard.py flow/eco_rounds.tcl $(FLOW_COMMON) $(FLOW_SDC)))

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_resize.odb $(FLOW_DIR)/stamps/6_cts.sum
	$(call flow_stage,6_cts,$(FLOW_ROUTE_OPENROAD) flow/cts.tcl)

# Hold of the decision clock domain, then hold in scan shift, one corner a session: slow first, then fast
$(FLOW_DIR)/6_hold.odb: $(FLOW_DIR)/6_cts.odb $(FLOW_DIR)/stamps/6_hold.sum
	$(call flow_stage,6_hold_slow,env CORNER=slow HOLD_INPUT=6_cts.odb HOLD_OUTPUT=6_hold_slow.odb $(FLOW_OPENROAD) flow/hold.tcl)
	$(call flow_stage,6_hold_fast,env CORNER=fast HOLD_INPUT=6_hold_slow.odb HOLD_OUTPUT=6_hold_fast.odb $(FLOW_OPENROAD) flow/hold.tcl)
	$(call flow_stage,6_hold_shift_slow,env CORNER=slow HOLD_INPUT=6_hold_fast.odb HOLD_OUTPUT=6_hold_shift_slow.odb $(FLOW_OPENROAD) flow/hold_shift.tcl)
	$(call flow_stage,6_hold_shift_fast,env CORNER=fast HOLD_INPUT=6_hold_shift_slow.odb HOLD_OUTPUT=6_hold.odb $(FLOW_OPENROAD) flow/hold_shift.tcl)

$(FLOW_DIR)/7_groute.odb: $(FLOW_DIR)/6_hold.odb $(FLOW_DIR)/stamps/7_groute.sum
	$(call flow_stage,7_groute,$(FLOW_ROUTE_OPENROAD) flow/groute.tcl)

$(FLOW_DIR)/8_droute.odb: $(FLOW_DIR)/7_groute.odb $(FLOW_DIR)/stamps/8_droute.sum
	$(call flow_stage,8_droute,$(FLOW_ROUTE_OPENROAD) flow/droute.tcl)

# Clean-up on the routed database: extraction and timing of every mode and corner, the repairs on
# the extracted wires, antenna diodes and an incremental route, then extraction and timing again.
# The result is kept only if no mode's setup TNS or recovery got worse.
# It times and repairs the typical corner too, as sign-off judges it.
ECO_CORNERS := env FLOW_CORNERS="slow typ fast"
$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/8_droute.odb $(FLOW_DIR)/stamps/8_eco.sum
	@rm -f $@
	$(call flow_stage,8_eco_extract,$(ECO_CORNERS) EXTRACT_STAGE=8_droute $(FLOW_OPENROAD) flow/eco_extract.tcl)
	$(call flow_stage,8_eco_check_before,$(ECO_CORNERS) flow/eco_checks.sh 8_droute)
	$(call flow_stage,8_eco,$(ECO_CORNERS) $(FLOW_ROUTE_OPENROAD) flow/eco.tcl)
	$(call flow_stage,8_eco_routed,env CHECK_STAGE=8_eco_candidate $(FLOW_OPENROAD) flow/check_routed.tcl)
	$(call flow_stage,8_eco_extract_after,$(ECO_CORNERS) EXTRACT_STAGE=8_eco_candidate $(FLOW_OPENROAD) flow/eco_extract.tcl)
	$(call flow_stage,8_eco_check_after,$(ECO_CORNERS) flow/eco_checks.sh 8_eco_candidate)
	$(call flow_stage,8_eco_guard,$(ECO_CORNERS) python3 flow/eco_guard.py $(FLOW_DIR)/reports 8_droute 8_eco_candidate)
	@cat $(FLOW_DIR)/logs/8_eco_guard.log
	cp $(FLOW_DIR)/8_eco_candidate.odb $@

# Later rounds of the clean-up, each on the round before's result, timed on its extraction, with only
# the cells beside a repair free to move (flow/settings.tcl, eco_unlock_radius), and the same guard
# against the round before. A round whose input left nothing (no negative slack in any mode or corner,
# no pin over a slew or capacitance limit, no antenna net; flow/eco_left.py) copies that input and its
# reports instead of running. Arguments: the round, the database before it, and for the last round the
# guard's --last, which fails on any pin left over a slew or capacitance limit or any antenna net
# (release-1.1's last round left three such items, seen first at sign-off).
eco_step = { test -e $(FLOW_DIR)/$(1).skip || $(2); }
define eco_round
$$(eval $$(call flow_inputs,$(1),flow/eco_extract.tcl flow/eco.tcl flow/clock_groups.tcl flow/spef_subset.py flow/check_routed.tcl flow/eco_check.tcl flow/eco_checks.sh flow/eco_guard.py flow/eco_left.py flow/eco_rounds.tcl $$(FLOW_COMMON) $$(FLOW_SDC)))
$$(FLOW_DIR)/$(1).odb: $$(FLOW_DIR)/$(2).odb $$(FLOW_DIR)/stamps/$(1).sum
	@rm -f $$@ $$(FLOW_DIR)/$(1).skip
	@mkdir -p $$(FLOW_DIR)/logs
	@$$(ECO_CORNERS) python3 flow/eco_left.py $$(FLOW_DIR)/reports $(2)_candidate $$(FLOW_DIR)/reports/$(2).rpt \
	    > $$(FLOW_DIR)/logs/$(1)_left.log 2>&1; status=$$$$?; cat $$(FLOW_DIR)/logs/$(1)_left.log; \
	if [ $$$$status -eq 0 ]; then \
	    echo "$(1): $(2) left nothing, so this round copies it"; \
	    cp $$(FLOW_DIR)/$(2).odb $$(FLOW_DIR)/$(1)_candidate.odb; \
	    for report in $$(FLOW_DIR)/reports/$(2)_candidate_*.tsv; do \
	        cp $$$$report $$(FLOW_DIR)/reports/$(1)_candidate_$$$${report##*/$(2)_candidate_}; done; \
	    cp $$(FLOW_DIR)/reports/$(2).rpt $$(FLOW_DIR)/reports/$(1).rpt; \
	    touch $$(FLOW_DIR)/$(1).skip; \
	elif [ $$$$status -ne 1 ]; then exit 1; fi
	$$(call flow_stage,$(1),$$(call eco_step,$(1),$$(ECO_CORNERS) ECO_INPUT=$(2) ECO_EXTRACTION=$(2)_candidate ECO_NAME=$(1) $$(FLOW_ROUTE_OPENROAD) flow/eco.tcl))
	$$(call flow_stage,$(1)_routed,$$(call eco_step,$(1),env CHECK_STAGE=$(1)_candidate $$(FLOW_OPENROAD) flow/check_routed.tcl))
	$$(call flow_stage,$(1)_extract_after,$$(call eco_step,$(1),$$(ECO_CORNERS) EXTRACT_STAGE=$(1)_candidate $$(FLOW_OPENROAD) flow/eco_extract.tcl))
	$$(call flow_stage,$(1)_check_after,$$(call eco_step,$(1),$$(ECO_CORNERS) flow/eco_checks.sh $(1)_candidate))
	$$(call flow_stage,$(1)_guard,$$(ECO_CORNERS) python3 flow/eco_guard.py $$(FLOW_DIR)/reports $(2)_candidate $(1)_candidate $(3))
	@cat $$(FLOW_DIR)/logs/$(1)_guard.log
	cp $$(FLOW_DIR)/$(1)_candidate.odb $$@
endef
$(eval $(call eco_round,8_eco2,8_eco))
$(eval $(call eco_round,8_eco3,8_eco2))
$(eval $(call eco_round,8_eco4,8_eco3))
$(eval $(call eco_round,8_eco5,8_eco4))
$(eval $(call eco_round,8_eco6,8_eco5,--last $$(FLOW_DIR)/reports/8_eco6.rpt))

# Final database and GDS
PYTHON_EXE ?= python3
.PHONY: final gds
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

$(eval $(call flow_inputs,9_final,flow/final.tcl $(FLOW_COMMON)))
$(eval $(call flow_inputs,10_gds,flow/gds.py flow/settings.tcl))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/8_eco6.odb $(FLOW_DIR)/stamps/9_final.sum
	$(call flow_stage,9_final,$(FLOW_OPENROAD) flow/final.tcl)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/stamps/10_gds.sum
	$(call flow_stage,10_gds,$(PYTHON_EXE) flow/gds.py)
