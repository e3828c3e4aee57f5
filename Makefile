# Sawyer-PS: tests, flow and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp
SIGNOFF_OUT := build/signoff

.PHONY: test ci lock bench bench-correlator mutants model cases early

# Test command: what CI runs on every landing
test ci: lock model bench bench-correlator mutants ci-flow early check-floorplan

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
	signoff run signoff/sawyer_ps.toml -j 8 --only mutants --out $(SIGNOFF_OUT)/sawyer_ps.mutants

early:
	signoff run signoff/correlator.toml -j 4 --early build/correlator/place.odb --out $(SIGNOFF_OUT)/correlator.early
	signoff run signoff/sawyer_ps.toml -j 4 --early build/sawyer_ps/synth.v --out $(SIGNOFF_OUT)/sawyer_ps.early
