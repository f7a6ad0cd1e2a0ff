# Funchal-SDE build and check targets

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

THREADS ?= 4
SIGNOFF := signoff run signoff/funchal.toml

-include flow/flow.mk
-include model/cases.mk

.PHONY: help model test ci early signoff reset-sim reset-sim-bad picture picture-placed scan-sim scan-sim-bad bist-sim bist-sim-bad unit-timing

help:
	@echo "make cases      regenerate the bench cases from the reference model"
	@echo "make model      run the Murphi protocol models (outside CI)"
	@echo "make test       the function checks: lock, design, bench, coverage and mutants"
	@echo "make gplace     the flow through global placement and scan stitching (CI's build)"
	@echo "make place      the flow through detailed placement"
	@echo "make unit-timing UNIT=name   one RTL module synthesized alone and timed without wires"
	@echo "make ci         everything CI runs"
	@echo "make signoff    every stage to GDS, then the full sign-off run and the own checks"

# run the protocol models
model:
	$(MAKE) -C model/murphi model

# run the function checks that CI runs
TEST_THREADS ?= 8
test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-test -j $(TEST_THREADS)

# constraints and taps of the placed design in every mode
early: $(FLOW_DIR)/$(FLOW_PLACED).odb
	$(SIGNOFF) --early $(FLOW_DIR)/$(FLOW_PLACED).odb --out build/signoff-early -j $(THREADS)

# run everything CI runs
ci:
	bash .ci/run

# every stage to GDS, then the full sign-off run and the own checks on the final database
signoff: $(FLOW_DIR)/final.gds
	scripts/full_signoff.sh

# four-state reset simulation of the synthesized netlist
reset-sim: build/flow/synth.v
	scripts/reset_x_sim.sh build/flow/synth.v

# the reset simulation must fail when reset is never applied
reset-sim-bad: build/flow/synth.v
	@if scripts/reset_x_sim.sh build/flow/synth.v +skip_reset > build/reset_x_bad.log 2>&1; then \
	    echo "reset-sim-bad: the check passed without a reset"; exit 1; \
	else echo "reset-sim-bad: failed as it must"; fi

# the clean-up guard must fail on a clean-up that made setup TNS and shift recovery worse
.PHONY: eco-guard-bad
eco-guard-bad:
	@mkdir -p build
	@if python3 flow/eco_guard.py tests/cases/eco_guard_bad before after > build/eco_guard_bad.log 2>&1; then \
	    cat build/eco_guard_bad.log; echo "eco-guard-bad: the guard passed a worse clean-up"; exit 1; \
	elif [ "$$(grep -c '^eco guard: worse' build/eco_guard_bad.log)" -ne 2 ]; then \
	    cat build/eco_guard_bad.log; echo "eco-guard-bad: failed, but not on those two figures alone"; exit 1; \
	else tail -1 build/eco_guard_bad.log; echo "eco-guard-bad: failed as it must"; fi

# the README's layout picture, drawn from the final database's DEF (make gds writes it)
picture:
	@test -s $(FLOW_DIR)/final.def || { echo "picture: no $(FLOW_DIR)/final.def; run make gds first"; exit 1; }
	DEF=$(FLOW_DIR)/final.def PNG=doc/layout.png klayout -zz -r scripts/layout_picture.py

# the same picture of the placed design
picture-placed: build/flow/5_place.odb
	openroad -exit -no_init -no_splash flow/write_def.tcl > build/flow/logs/picture.log 2>&1
	DEF=build/flow/picture.def PNG=doc/layout.png klayout -zz -r scripts/layout_picture.py

# the placed netlist, which both scan simulations read
$(FLOW_DIR)/$(FLOW_PLACED).v: $(FLOW_DIR)/$(FLOW_PLACED).odb flow/write_netlist.tcl
	$(call flow_stage,write_netlist,openroad -exit -no_init -no_splash flow/write_netlist.tcl)

# shift a stream through every scan chain of the placed netlist
scan-sim: $(FLOW_DIR)/$(FLOW_PLACED).v
	SCAN_NETLIST=$< scripts/scan_shift_sim.sh $(FLOW_DIR)/reports/$(FLOW_PLACED).rpt

# The scan simulation must fail when chain 0 is taken one flop longer than it is. It works in a
# folder of its own, so that make -j2 scan-sim scan-sim-bad runs the two side by side.
scan-sim-bad: $(FLOW_DIR)/$(FLOW_PLACED).v
	@awk '/^chain 0:/ {$$3 = $$3 + 1} {print}' $(FLOW_DIR)/reports/$(FLOW_PLACED).rpt > $(FLOW_DIR)/reports/$(FLOW_PLACED)_bad.rpt
	@echo "scan-sim-bad: running, log in build/scan_shift_bad.log"
	@if SCAN_NETLIST=$< SCAN_SIM_OUT=build/scan_shift_bad scripts/scan_shift_sim.sh \
	    $(FLOW_DIR)/reports/$(FLOW_PLACED)_bad.rpt > build/scan_shift_bad.log 2>&1; then \
	    echo "scan-sim-bad: the check passed a wrong chain length"; exit 1; \
	elif ! grep -q "^scan_shift: FAIL, [0-9]* of [0-9]* bits wrong" build/scan_shift_bad.log; then \
	    tail -5 build/scan_shift_bad.log; echo "scan-sim-bad: failed, but not on the shifted bits"; exit 1; \
	else grep "^scan_shift: FAIL" build/scan_shift_bad.log; echo "scan-sim-bad: failed as it must"; fi

# synthesize one module alone and time it at the slow corner without wires
UNIT_DIR = build/units/$(UNIT)
UNIT_RTL = $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

unit-timing:
	@if [ -z "$(UNIT)" ]; then echo "unit-timing: name the module, as in make unit-timing UNIT=transform"; exit 1; fi
	@rm -rf $(UNIT_DIR) && mkdir -p $(UNIT_DIR)
	@echo "unit-timing: synthesizing $(UNIT), log in $(UNIT_DIR)/yosys.log"
	@if ! env UNIT=$(UNIT) UNIT_DIR=$(UNIT_DIR) RTL_FILES="$(UNIT_RTL)" yosys -c flow/unit_timing.tcl \
	    > $(UNIT_DIR)/yosys.log 2>&1; then \
	    tail -20 $(UNIT_DIR)/yosys.log; echo "unit-timing: synthesis of $(UNIT) FAILED"; exit 1; \
	fi
	@echo "unit-timing: timing $(UNIT), log in $(UNIT_DIR)/sta.log"
	@if ! env UNIT=$(UNIT) UNIT_DIR=$(UNIT_DIR) sta -no_init -no_splash -threads 1 -exit flow/unit_timing_sta.tcl \
	    > $(UNIT_DIR)/sta.log 2>&1; then \
	    tail -20 $(UNIT_DIR)/sta.log; echo "unit-timing: timing of $(UNIT) FAILED"; exit 1; \
	fi
	@cat $(UNIT_DIR)/summary.txt

# the bench's BIST run on a netlist, the final one unless NETLIST names another
NETLIST ?= build/flow/final.v
BIST_OUT ?= build/bist_gate

bist-sim:
	BIST_SIM_OUT=$(BIST_OUT) scripts/bist_gate_sim.sh $(NETLIST)

# the BIST run must fail when one SRAM read data bit is stuck during the March
bist-sim-bad:
	@mkdir -p $(BIST_OUT)_bad
	@if BIST_SIM_OUT=$(BIST_OUT)_bad scripts/bist_gate_sim.sh $(NETLIST) +stuck_dout > $(BIST_OUT)_bad/run.log 2>&1; then \
	    echo "bist-sim-bad: the check passed with a stuck SRAM bit"; exit 1; \
	elif ! grep -q "bist_fail is set after the BIST" $(BIST_OUT)_bad/run.log; then \
	    tail -3 $(BIST_OUT)_bad/run.log; echo "bist-sim-bad: failed, but not on the BIST result"; exit 1; \
	else tail -1 $(BIST_OUT)_bad/run.log; echo "bist-sim-bad: failed as it must"; fi

.PHONY: current-density current-density-bad power-map

# current density of the supply grid at 1.25 times the workload's power, from a sign-off run's ir folder
IR_DIR ?= build/signoff/funchal/ir

current-density:
	python3 scripts/current_density.py $(IR_DIR) $(if $(ODB),--odb $(ODB))

# the check must fail on the hand-made grid with one Metal1 segment over its bar, and on nothing else
current-density-bad:
	@mkdir -p build
	@if python3 scripts/current_density.py tests/cases/current_density_bad \
	    --shapes tests/cases/current_density_bad/shapes.tsv > build/current_density_bad.log 2>&1; then \
	    cat build/current_density_bad.log; echo "current-density-bad: the check passed a segment over its bar"; exit 1; \
	elif ! grep -qx "current density: FAIL (1 over the bar)" build/current_density_bad.log; then \
	    cat build/current_density_bad.log; echo "current-density-bad: failed, but not on that segment alone"; exit 1; \
	else tail -1 build/current_density_bad.log; echo "current-density-bad: failed as it must"; fi

# power per core bin and the die side nearest the power centroid, for the fifth supply pad pair
POWER_TSV ?= build/signoff/funchal/power/instances.tsv
POWER_DEF ?= build/flow/final.def

power-map:
	python3 scripts/power_map.py $(POWER_TSV) $(POWER_DEF) --out build/power_map

# Hand-off views of the final database, in $(FLOW_DIR)/views
VIEW_DIR = $(FLOW_DIR)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift bist
VIEWS = $(VIEW_DIR)/funchal.gds $(VIEW_DIR)/funchal.lef $(VIEW_DIR)/funchal.v $(VIEW_DIR)/funchal.spef \
	$(VIEW_CORNERS:%=$(VIEW_DIR)/funchal_%.lib) $(VIEW_MODES:%=$(VIEW_DIR)/funchal_%.sdc) $(VIEW_DIR)/pinout.csv

.PHONY: views
views: $(VIEWS)
	@echo "views: written to $(VIEW_DIR)"

$(eval $(call flow_inputs,view_lef,flow/abstract.tcl flow/settings.tcl))
$(eval $(call flow_inputs,view_spef,flow/extract.tcl flow/settings.tcl))
$(eval $(call flow_inputs,view_lib,flow/timing_model.tcl flow/settings.tcl $(FLOW_SDC)))
$(eval $(call flow_inputs,view_sdc,flow/mode_sdc.tcl $(FLOW_COMMON) $(FLOW_SDC)))
$(eval $(call flow_inputs,view_pinout,flow/pinout.tcl flow/settings.tcl))

$(VIEW_DIR)/funchal.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/funchal.v: $(FLOW_DIR)/final.odb
	@mkdir -p $(VIEW_DIR)
	cp $(FLOW_DIR)/final.v $@

$(VIEW_DIR)/funchal.lef: $(FLOW_DIR)/final.odb $(FLOW_DIR)/stamps/view_lef.sum
	$(call flow_stage,view_lef,$(FLOW_OPENROAD) flow/abstract.tcl)

$(VIEW_DIR)/funchal.spef: $(FLOW_DIR)/final.odb $(FLOW_DIR)/stamps/view_spef.sum
	$(call flow_stage,view_spef,$(FLOW_OPENROAD) flow/extract.tcl)

# One session for each corner: with several corners loaded, every view gets the slow clock-to-output
$(VIEW_DIR)/funchal_%.lib: $(VIEW_DIR)/funchal.spef $(FLOW_DIR)/stamps/view_lib.sum
	$(call flow_stage,view_lib_$*,env CORNER=$* $(FLOW_OPENROAD) flow/timing_model.tcl)

$(VIEW_DIR)/funchal_%.sdc: $(VIEW_DIR)/funchal.spef $(FLOW_DIR)/stamps/view_sdc.sum
	$(call flow_stage,view_sdc_$*,env MODE=$* $(FLOW_OPENROAD) flow/mode_sdc.tcl)

$(VIEW_DIR)/pinout.csv: $(FLOW_DIR)/final.odb $(FLOW_DIR)/stamps/view_pinout.sum
	$(call flow_stage,view_pinout,$(FLOW_OPENROAD) flow/pinout.tcl)
