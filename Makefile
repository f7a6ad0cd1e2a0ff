# Funchal-SDE build and check targets

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

THREADS ?= 4
SIGNOFF := signoff run signoff/funchal.toml

-include flow/flow.mk
-include model/cases.mk

.PHONY: help model test ci early signoff reset-sim reset-sim-bad picture picture-placed scan-sim scan-sim-bad bist-sim bist-sim-bad \
	bist-sim-flip unit-timing

help:
	@echo "make cases      regenerate the bench cases from the reference model"
	@echo "make model      run the Murphi protocol models (outside CI)"
	@echo "make test       the function checks: lock, design, bench, coverage and mutants"
	@echo "make gplace     the flow through global placement and scan stitching (CI's build)"
	@echo "make place      the flow through detailed placement"
	@echo "make unit-timing UNIT=name   one RTL module synthesized alone and timed without wires"
	@echo "make ci         everything CI runs"
	@echo "make signoff    every stage to GDS, then the full sign-off run and the own checks"
	@echo "make handoff RUN=name        views, drop, current density and BIST run of the final database"
	@echo "make release VERSION=1.0    make signoff in a fresh clone, the hand-off, sign-off's release bars, a tag"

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

# the guard of the last clean-up round must fail on a pin left over a limit and on an antenna net
.PHONY: eco-guard-last-bad
eco-guard-last-bad:
	@mkdir -p build
	@if python3 flow/eco_guard.py tests/cases/eco_guard_last_bad before after --last tests/cases/eco_guard_last_bad/last.rpt > build/eco_guard_last_bad.log 2>&1; then \
	    cat build/eco_guard_last_bad.log; echo "eco-guard-last-bad: the guard passed a last round with items left"; exit 1; \
	elif [ "$$(grep -c '^eco guard: left' build/eco_guard_last_bad.log)" -ne 2 ] || grep -q '^eco guard: worse' build/eco_guard_last_bad.log; then \
	    cat build/eco_guard_last_bad.log; echo "eco-guard-last-bad: failed, but not on those two items alone"; exit 1; \
	else tail -1 build/eco_guard_last_bad.log; echo "eco-guard-last-bad: failed as it must"; fi

# A round's list of what is left must name the slew pin and antenna net of the last-round bad case, and
# find nothing in a clean round, which the next round then copies
.PHONY: eco-left-bad
eco-left-bad:
	@mkdir -p build
	@python3 flow/eco_left.py tests/cases/eco_guard_last_bad after tests/cases/eco_guard_last_bad/last.rpt \
	    > build/eco_left_bad.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^eco left: func slow slew: 1 pins over' build/eco_left_bad.log \
	    || ! grep -q '^eco left: 1 antenna nets' build/eco_left_bad.log; then \
	    cat build/eco_left_bad.log; echo "eco-left-bad: the items left were not all found"; exit 1; fi
	@tail -1 build/eco_left_bad.log
	@if ! python3 flow/eco_left.py tests/cases/eco_left_clean after tests/cases/eco_left_clean/round.rpt \
	    > build/eco_left_clean.log 2>&1; then \
	    cat build/eco_left_clean.log; echo "eco-left-bad: a clean round was found with items left"; exit 1; fi
	@tail -1 build/eco_left_clean.log
	@echo "eco-left-bad: items found where they are left and none in the clean round, as they must be"

# The bench's latency check must fail on a second mark that arms before the first mark's decision. The case
# is the latency run with one more mark on the line after its first one, written under tests/cases/latency_bad,
# from whose folder the bench plays it as test=latency.
LATENCY_BAD = tests/cases/latency_bad/tests/cases/latency

.PHONY: latency-bad-case
latency-bad-case:
	@mkdir -p $(LATENCY_BAD)
	awk 'BEGIN {m = 0} /^E9000000$$/ && m == 0 {m = 1; print; next} m == 1 && /^A/ {m = 2; print; next} \
	    m == 2 && /^A/ {print "E9000000"; m = 3} {print}' tests/cases/latency/stimulus.hex > $(LATENCY_BAD)/stimulus.hex
	cp tests/cases/latency/expected.hex $(LATENCY_BAD)/expected.hex

# The bench's bad cases: the latency run with a second mark, and the dense workload with a pause in its
# window and with lost objects. The last two are the model's scenes dense_slow and dense_lost, each named
# dense_workload and played as that run.
.PHONY: bench-bad-cases bench-bad
bench-bad-cases: latency-bad-case
	python3 model/cases.py --out tests/cases/dense_slow/tests/cases dense_slow
	python3 model/cases.py --out tests/cases/dense_lost/tests/cases dense_lost

# the bench that make test built must fail on each bad case with its own message
bench-bad:
	scripts/bench_bad.sh build/signoff-test/bench/obj/bench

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

# the BIST run must fail when one bit of a word stored in a record SRAM is inverted during the March
bist-sim-flip:
	@mkdir -p $(BIST_OUT)_flip
	@if BIST_SIM_OUT=$(BIST_OUT)_flip scripts/bist_gate_sim.sh $(NETLIST) +flip_word > $(BIST_OUT)_flip/run.log 2>&1; then \
	    echo "bist-sim-flip: the check passed with a wrong stored bit"; exit 1; \
	elif ! grep -q "bist_fail is set after the BIST" $(BIST_OUT)_flip/run.log; then \
	    tail -3 $(BIST_OUT)_flip/run.log; echo "bist-sim-flip: failed, but not on the BIST result"; exit 1; \
	else tail -1 $(BIST_OUT)_flip/run.log; echo "bist-sim-flip: failed as it must"; fi

.PHONY: bist-sim-flip current-density-bad power-map

# the current density check must fail on the hand-made grid with one Metal1 segment over its bar, and on nothing else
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

# Hand-off of a final database, into $(FLOW_DIR)/views. Every step reads the final database, its
# netlist and GDS as they stand and never rebuilds them, because a database taken from another run's
# folder has no flow stages behind it here (make gds writes them). Every step names the run that made
# the database (RUN=route-8), and each view follows the content of its inputs through the stamps.
RUN ?=
VIEW_DIR = $(FLOW_DIR)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift bist
VIEW_DATABASE = $(FLOW_DIR)/stamps/view_database.sum
VIEW_SPEFS = $(VIEW_CORNERS:%=$(VIEW_DIR)/funchal_%.spef)
VIEWS = $(VIEW_DIR)/funchal.gds $(VIEW_DIR)/funchal.lef $(VIEW_DIR)/funchal.v $(VIEW_SPEFS) \
	$(VIEW_CORNERS:%=$(VIEW_DIR)/funchal_%.lib) $(VIEW_MODES:%=$(VIEW_DIR)/funchal_%.sdc) $(VIEW_DIR)/pinout.csv

.PHONY: handoff views views-bad gds-view-bad pinout-table pinout-bad ir-drop ir-drop-bad \
	current-density pad-current-bad handoff-bist release

# Stop before any work when a hand-off step has no run name
HANDOFF_GOALS = handoff views views-bad pinout-table ir-drop current-density handoff-bist
ifneq ($(filter $(HANDOFF_GOALS),$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error name the run that made $(FLOW_DIR)/final.odb, as in make $(firstword $(filter $(HANDOFF_GOALS),$(MAKECMDGOALS))) RUN=route-8)
endif
ifneq ($(filter-out ir-drop,$(filter $(HANDOFF_GOALS),$(MAKECMDGOALS))),)
ifeq ($(wildcard $(FLOW_DIR)/final.odb),)
$(error $(FLOW_DIR) holds no final database: run make gds, or name a run's folder with FLOW_DIR=)
endif
endif
endif

# every hand-off step of one final database; make -k goes on past a failing step
handoff: views ir-drop current-density handoff-bist
	@echo "handoff: run $(RUN), views and reports in $(VIEW_DIR)"

# Check the views as a set, and list them with their sums under the run's name
views: $(VIEWS)
	python3 scripts/check_views.py $(VIEW_DIR)
	@{ echo "# Funchal-SDE hand-off views of run $(RUN), written by make views with the scripts of commit $$(git rev-parse --short HEAD)"; \
	    cd $(VIEW_DIR) && sha256sum $(notdir $(VIEWS)); } > $(VIEW_DIR)/manifest.txt
	@echo "views: run $(RUN), written to $(VIEW_DIR), listed in $(VIEW_DIR)/manifest.txt"

$(eval $(call flow_inputs,view_database,$(FLOW_DIR)/final.odb))
$(eval $(call flow_inputs,view_gds,$(FLOW_DIR)/final.gds scripts/check_gds.py flow/settings.tcl))
$(eval $(call flow_inputs,view_netlist,$(FLOW_DIR)/final.v))
$(eval $(call flow_inputs,view_lef,flow/abstract.tcl flow/settings.tcl))
$(eval $(call flow_inputs,view_spef,flow/extract.tcl flow/settings.tcl))
$(eval $(call flow_inputs,view_lib,flow/timing_model.tcl flow/settings.tcl $(FLOW_SDC)))
$(eval $(call flow_inputs,view_sdc,flow/mode_sdc.tcl $(FLOW_COMMON) $(FLOW_SDC)))
$(eval $(call flow_inputs,view_pinout,flow/pinout.tcl flow/settings.tcl scripts/check_pinout.py,RUN=$(RUN)))

# Check the seal ring and the fill before the GDS is handed off
$(VIEW_DIR)/funchal.gds: $(FLOW_DIR)/stamps/view_gds.sum
	$(call flow_stage,view_gds,$(PYTHON_EXE) scripts/check_gds.py $(FLOW_DIR)/final.gds)
	@mkdir -p $(VIEW_DIR)
	cp $(FLOW_DIR)/final.gds $@

$(VIEW_DIR)/funchal.v: $(FLOW_DIR)/stamps/view_netlist.sum
	@mkdir -p $(VIEW_DIR)
	cp $(FLOW_DIR)/final.v $@

$(VIEW_DIR)/funchal.lef: $(VIEW_DATABASE) $(FLOW_DIR)/stamps/view_lef.sum
	$(call flow_stage,view_lef,$(FLOW_OPENROAD) flow/abstract.tcl)

# One extraction, written at each corner with sign-off's capacitance scale
$(VIEW_SPEFS) &: $(VIEW_DATABASE) $(FLOW_DIR)/stamps/view_spef.sum
	$(call flow_stage,view_spef,$(FLOW_OPENROAD) flow/extract.tcl)

# One session for each corner: with several corners loaded, every view gets the slow clock-to-output
$(VIEW_DIR)/funchal_%.lib: $(VIEW_DIR)/funchal_%.spef $(VIEW_DATABASE) $(FLOW_DIR)/stamps/view_lib.sum
	$(call flow_stage,view_lib_$*,env CORNER=$* $(FLOW_OPENROAD) flow/timing_model.tcl)

$(VIEW_DIR)/funchal_%.sdc: $(VIEW_DIR)/funchal_slow.spef $(VIEW_DIR)/funchal_fast.spef $(VIEW_DATABASE) \
		$(FLOW_DIR)/stamps/view_sdc.sum
	$(call flow_stage,view_sdc_$*,env MODE=$* $(FLOW_OPENROAD) flow/mode_sdc.tcl)

# The pinout's header names the run, so a new name writes it again
$(VIEW_DIR)/pinout.csv: $(VIEW_DATABASE) $(FLOW_DIR)/stamps/view_pinout.sum
	$(call flow_stage,view_pinout,env VIEW_RUN=$(RUN) $(FLOW_OPENROAD) flow/pinout.tcl)
	python3 scripts/check_pinout.py $@ || { rm -f $@; exit 1; }

# The view check must fail on a set whose fast Liberty and SPEF are the slow and typical ones
VIEW_BAD_DIR = $(FLOW_DIR)/views_bad

views-bad: $(VIEWS)
	@rm -rf $(VIEW_BAD_DIR) && mkdir -p $(VIEW_BAD_DIR)
	@for view in $(notdir $(VIEWS)); do ln -s $(abspath $(VIEW_DIR))/$$view $(VIEW_BAD_DIR)/$$view; done
	@ln -sf $(abspath $(VIEW_DIR))/funchal_slow.lib $(VIEW_BAD_DIR)/funchal_fast.lib
	@ln -sf $(abspath $(VIEW_DIR))/funchal_typ.spef $(VIEW_BAD_DIR)/funchal_fast.spef
	@if python3 scripts/check_views.py $(VIEW_BAD_DIR) > $(FLOW_DIR)/views_bad.log 2>&1; then \
	    cat $(FLOW_DIR)/views_bad.log; echo "views-bad: the check passed the slow Liberty as the fast one"; exit 1; \
	elif ! grep -q "funchal_fast.lib: " $(FLOW_DIR)/views_bad.log || ! grep -q "funchal_fast.spef: " $(FLOW_DIR)/views_bad.log; then \
	    cat $(FLOW_DIR)/views_bad.log; echo "views-bad: failed, but not on both swapped views"; exit 1; \
	else tail -1 $(FLOW_DIR)/views_bad.log; echo "views-bad: failed as it must"; fi

# The GDS check must fail on a small layout with a die and a seal ring but no fill
gds-view-bad:
	@mkdir -p build
	$(PYTHON_EXE) tests/cases/gds_bad/write_gds.py build/gds_bad.gds
	@if $(PYTHON_EXE) scripts/check_gds.py build/gds_bad.gds > build/gds_bad.log 2>&1; then \
	    cat build/gds_bad.log; echo "gds-view-bad: the check passed a GDS without fill"; exit 1; \
	elif ! grep -q "no fill" build/gds_bad.log; then \
	    cat build/gds_bad.log; echo "gds-view-bad: failed, but not on the fill"; exit 1; \
	else tail -1 build/gds_bad.log; echo "gds-view-bad: failed as it must"; fi

# The pinout table, its page and the ring picture in doc/, from the pinout view of the named run
pinout-table: $(VIEW_DIR)/pinout.csv
	cp $< doc/pinout.csv
	python3 scripts/check_pinout.py doc/pinout.csv
	python3 scripts/pinout_page.py doc/pinout.csv doc/pinout.rst
	$(PYTHON_EXE) scripts/pinout_picture.py doc/pinout.csv doc/pinout.png

# The pinout check must fail on a table with the fifth pair moved and one port missing
pinout-bad:
	@mkdir -p build
	@if python3 scripts/check_pinout.py tests/cases/pinout_bad/pinout.csv > build/pinout_bad.log 2>&1; then \
	    cat build/pinout_bad.log; echo "pinout-bad: the check passed a wrong pinout"; exit 1; \
	elif ! grep -q "VDD5" build/pinout_bad.log || ! grep -q "dec_valid" build/pinout_bad.log; then \
	    cat build/pinout_bad.log; echo "pinout-bad: failed, but not on the moved pair and the missing port"; exit 1; \
	else tail -1 build/pinout_bad.log; echo "pinout-bad: failed as it must"; fi

# Sign-off's power and drop checks on the final database. Its ir folder holds each rail's solved pin
# voltages and segment currents, which the drop and current density steps scale to 1.25 times the
# workload's power. A full sign-off run of the same database has the same folder, and
# IR_DIR=build/signoff/funchal/ir takes that one instead.
IR_SIGNOFF_DIR = $(FLOW_DIR)/signoff_ir
comma := ,
IR_DIR ?= $(IR_SIGNOFF_DIR)/ir

$(IR_SIGNOFF_DIR)/ir/VDD.voltage.csv $(IR_SIGNOFF_DIR)/ir/VDD.current.csv &: $(VIEW_DATABASE)
	$(call flow_stage,view_signoff_ir,$(SIGNOFF) -D flow=$(FLOW_DIR) --only power$(comma)ir --out $(IR_SIGNOFF_DIR) -j $(THREADS))

# Static drop of each rail at 1.25 times the workload's power, with its map
ir-drop: $(IR_DIR)/VDD.voltage.csv
	@mkdir -p $(VIEW_DIR)
	@set -o pipefail; $(PYTHON_EXE) scripts/ir_drop.py $(IR_DIR) --run $(RUN) --map $(VIEW_DIR)/ir_drop_map.png 2>&1 \
	    | tee $(VIEW_DIR)/ir_drop.txt

# The drop check must fail on the hand-made rails with VSS over the bar, and on nothing else
ir-drop-bad:
	@mkdir -p build
	@if $(PYTHON_EXE) scripts/ir_drop.py tests/cases/ir_drop_bad > build/ir_drop_bad.log 2>&1; then \
	    cat build/ir_drop_bad.log; echo "ir-drop-bad: the check passed a rail over the bar"; exit 1; \
	elif ! grep -qx "ir drop: FAIL (VSS over the bar)" build/ir_drop_bad.log; then \
	    cat build/ir_drop_bad.log; echo "ir-drop-bad: failed, but not on VSS alone"; exit 1; \
	else tail -1 build/ir_drop_bad.log; echo "ir-drop-bad: failed as it must"; fi

# Current density of every grid wire, via and supply pad connection at 1.25 times the workload's power,
# with each supply pad's current named from the pinout view. SHAPES= reuses the supply shapes of an
# earlier run of the check (written with --keep-shapes) instead of reading them from the database.
current-density: $(IR_DIR)/VDD.current.csv $(VIEW_DIR)/pinout.csv
	@set -o pipefail; python3 scripts/current_density.py $(IR_DIR) --run $(RUN) --pinout $(VIEW_DIR)/pinout.csv \
	    $(if $(SHAPES),--shapes $(SHAPES),--odb $(FLOW_DIR)/final.odb) 2>&1 | tee $(VIEW_DIR)/current_density.txt

# The current density check must fail on a supply pad that carries no current, and on nothing else
pad-current-bad:
	@mkdir -p build
	@if python3 scripts/current_density.py tests/cases/pad_current_bad \
	    --shapes tests/cases/pad_current_bad/shapes.tsv > build/pad_current_bad.log 2>&1; then \
	    cat build/pad_current_bad.log; echo "pad-current-bad: the check passed a pad without current"; exit 1; \
	elif ! grep -qx "current density: FAIL (1 error)" build/pad_current_bad.log || \
	    ! grep -q "carries no current" build/pad_current_bad.log; then \
	    cat build/pad_current_bad.log; echo "pad-current-bad: failed, but not on that pad alone"; exit 1; \
	else grep "carries no current" build/pad_current_bad.log; echo "pad-current-bad: failed as it must"; fi

# The bench's BIST run on the hand-off netlist
handoff-bist: $(VIEW_DIR)/funchal.v
	@set -o pipefail; { echo "bist_gate: run $(RUN), netlist $(VIEW_DIR)/funchal.v"; \
	    BIST_SIM_OUT=$(FLOW_DIR)/bist_gate scripts/bist_gate_sim.sh $(VIEW_DIR)/funchal.v; } 2>&1 \
	    | tee $(VIEW_DIR)/bist_sim.txt

# Release from a fresh clone of the committed tree beside this checkout (RELEASE_DIR= names another
# folder): every stage, the full sign-off and the own checks, the hand-off, then sign-off with the
# release bars. The tag is made only on SIGNOFF PASS.
VERSION ?=

release:
	scripts/release.sh $(VERSION)
