# Sawyer-PS: tests, flow and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp
SIGNOFF_OUT := build/signoff

.PHONY: test ci lock bench bench-correlator mutants mutants-correlator model cases early

# Test command: what CI runs on every landing. The simulation checks and the
# partition's flow run side by side, each with its own cores.
test ci: lock model
	$(MAKE) -j 2 verify physical

.PHONY: verify physical coverage coverage-correlator picker-unit
verify:
	$(MAKE) picker-unit
	$(MAKE) bench bench-correlator
	$(MAKE) -j 2 coverage coverage-correlator
	$(MAKE) -j 2 mutants mutants-correlator

picker-unit:
	scripts/picker_unit.sh

coverage:
	signoff run signoff/sawyer_ps.toml -j 4 --only coverage --out $(SIGNOFF_OUT)/sawyer_ps.coverage

coverage-correlator:
	signoff run signoff/correlator.toml -j 4 --only coverage --out $(SIGNOFF_OUT)/correlator.coverage

physical:
	$(MAKE) ci-flow early check-floorplan

lock:
	signoff lock

model:
	python3 -m pytest -q model

cases:
	python3 model/make_cases.py

bench:
	signoff run signoff/sawyer_ps.toml -j 4 --only lock,design,bench --out $(SIGNOFF_OUT)/sawyer_ps.bench

bench-correlator:
	signoff run signoff/correlator.toml -j 4 --only lock,design,bench --out $(SIGNOFF_OUT)/correlator.bench

mutants:
	signoff run signoff/sawyer_ps.toml -j 7 --only mutants --out $(SIGNOFF_OUT)/sawyer_ps.mutants

mutants-correlator:
	signoff run signoff/correlator.toml -j 7 --only mutants --out $(SIGNOFF_OUT)/correlator.mutants

early: synth-top ci-flow
	signoff run signoff/correlator.toml -j 4 --early build/correlator/global_place.odb --out $(SIGNOFF_OUT)/correlator.early
	signoff run signoff/sawyer_ps.toml -j 4 --early build/sawyer_ps/synth.v --out $(SIGNOFF_OUT)/sawyer_ps.early

# Flow: ORFS synthesis, then our own openroad stages, each redone when the
# content of its inputs changes
FLOW = flow/run.sh
PLACE_STAGES = synth floorplan scan pdn global_place place
CHECK = openroad -exit -no_init scripts/check_floorplan.tcl

.PHONY: synth-correlator place-correlator views-correlator layout-correlator ci-flow check-floorplan \
	check-correlator flow-check-faults synth-top place-top layout-top check-top

synth-correlator:
	$(FLOW) correlator synth

place-correlator:
	$(FLOW) correlator $(PLACE_STAGES)

# The partition's views come from its routed layout.
ROUTE_STAGES = cts grt route eco final gds

views-correlator layout-correlator:
	$(FLOW) correlator $(PLACE_STAGES) $(ROUTE_STAGES) views

# The partition through global placement; the stages stop on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
ci-flow:
	$(FLOW) correlator synth floorplan scan pdn global_place

check-floorplan: ci-flow
	LEVEL=correlator STAGE=global_place $(CHECK)

check-correlator: place-correlator
	LEVEL=correlator $(CHECK)

# The flow's own checks, each seen to fail on a planted fault with its own
# message; a crash catches nothing.
FAULTS = unmatched:constraints unconstrained:check_setup macro:macro supply:supply
flow-check-faults: place-correlator
	mkdir -p build/flow/cases
	for fault in $(FAULTS); do \
	  LEVEL=correlator FAULT=$${fault%%:*} openroad -exit -no_init tests/cases/flow_check_faults.tcl \
	    > build/flow/cases/$${fault%%:*}.log 2>&1; \
	  grep -q "^ERROR: $${fault#*:}" build/flow/cases/$${fault%%:*}.log || { echo "fault $${fault%%:*} not caught"; exit 1; }; \
	done
	openroad -exit -no_init tests/cases/rotated_sram.tcl > build/flow/cases/rotated_sram.log 2>&1
	-LEVEL=correlator ODB=build/flow/cases/rotated_sram.odb $(CHECK) > build/flow/cases/check_rotated.log 2>&1
	grep -q "^FAIL .*profile_b0_k1.* is MX" build/flow/cases/check_rotated.log

synth-top:
	$(FLOW) sawyer_ps synth

place-top: layout-correlator
	$(FLOW) sawyer_ps $(PLACE_STAGES)

layout-top: layout-correlator
	$(FLOW) sawyer_ps $(PLACE_STAGES) $(ROUTE_STAGES)

check-top: place-top
	LEVEL=sawyer_ps $(CHECK)

# Sign-off: every level from the checkout to GDS, the command at each level,
# then the project's own checks (scripts/make_signoff.sh). A failing step does
# not stop the others; the list of failures ends the run.
SIGNOFF_STEPS = signoff-correlator signoff-top flat-timing clock-targets area-correlator area-top scan-shift four-state antenna-top

.PHONY: signoff $(SIGNOFF_STEPS)
signoff:
	scripts/make_signoff.sh

signoff-correlator: layout-correlator
	signoff run signoff/correlator.toml -j 6 --out $(SIGNOFF_OUT)/correlator

signoff-top: layout-top
	signoff run signoff/sawyer_ps.toml -j 8 --out $(SIGNOFF_OUT)/sawyer_ps

# Own checks of the targets that the command does not measure
AREA = openroad -exit -no_init -threads 1 scripts/area_targets.tcl

.PHONY: area-correlator area-top area-faults scan-shift four-state
area-correlator: layout-correlator
	LEVEL=correlator $(AREA)

area-top: layout-top
	LEVEL=sawyer_ps $(AREA)

area-faults: place-top
	mkdir -p build/areachk/cases
	for fault in channel:sawyer_ps hold:correlator; do f=$${fault%%:*}; \
	  FAULT=$$f openroad -exit -no_init tests/cases/area_faults.tcl > build/areachk/cases/$$f.make.log 2>&1 || exit 1; \
	  if LEVEL=$${fault#*:} ODB=build/areachk/cases/$$f.odb REPORT=build/areachk/cases/$$f.txt $(AREA) > build/areachk/cases/$$f.log 2>&1; then echo "fault $$f passed"; exit 1; fi; \
	done
	grep -q "^FAIL channel u_correlator0 to the west core edge: 30.00 um, plain" build/areachk/cases/channel.txt
	grep -q "^FAIL hold buffers" build/areachk/cases/hold.txt

# The kit's antenna deck, changed to count a diode only where it joins the
# gate at each metal, on the top's layout with the partitions merged in:
# nets across a partition's edge, which sign-off's antenna check does not see
.PHONY: antenna-top
antenna-top: layout-top
	scripts/antenna_strict.sh build/sawyer_ps/final.gds sawyer_ps build/antenna/sawyer_ps

# Scan shift through every chain of the final netlists, and the four-state
# simulation of the synthesized ones
scan-shift: layout-top
	python3 scripts/scan_shift.py

four-state: synth-correlator synth-top
	scripts/four_state.sh

# Hand-off views of both levels for chip integration, under build/handoff. The
# flat timing reports are copied from build/flat, so make signoff comes first.
.PHONY: handoff
handoff: layout-correlator layout-top
	scripts/handoff.sh

# Flat timing across both levels and the clock targets, on the netlists and
# parasitics of both sign-off runs
FLAT_STA = sta -no_init -no_splash -threads 3 -exit

.PHONY: flat-timing clock-targets flat-check-faults
flat-timing:
	mkdir -p build/flat
	status=0; for mode in func shift; do for corner in slow fast; do \
	  MODE=$$mode CORNER=$$corner $(FLAT_STA) scripts/flat_timing.tcl > build/flat/timing_$${mode}_$$corner.log 2>&1 || status=1; \
	done; done; exit $$status

clock-targets:
	mkdir -p build/flat
	status=0; for corner in slow fast; do \
	  CORNER=$$corner $(FLAT_STA) scripts/clock_targets.tcl > build/flat/clock_func_$$corner.log 2>&1 || status=1; \
	done; exit $$status

flat-check-faults:
	python3 tests/cases/flat_bad_inputs.py
	! TOP_NETLIST=build/flat/cases/top_without_u_correlator3.v FLAT_OUT=build/flat/cases $(FLAT_STA) scripts/flat_timing.tcl > build/flat/cases/missing_partition.log 2>&1
	grep -q "the top holds correlator instances {u_correlator0 u_correlator1 u_correlator2}" build/flat/cases/missing_partition.log
	! PARTITION_SPEF=build/flat/cases/partition_without_net.spef FLAT_OUT=build/flat/cases $(FLAT_STA) scripts/flat_timing.tcl > build/flat/cases/missing_net.log 2>&1
	grep -q "^FAIL parasitic annotation" build/flat/cases/missing_net.log
	! INSERTION_LIMIT=0.001 FLAT_OUT=build/flat/cases $(FLAT_STA) scripts/clock_targets.tcl > build/flat/cases/tight_insertion.log 2>&1
	grep -q "^FAIL insertion delay" build/flat/cases/tight_insertion.log
