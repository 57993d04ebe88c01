#!/usr/bin/env bash
# Landing checks, run by `make ci`. Independent steps run side by side; each step's
# log is in build/ci/<step>.log and the last line counts passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

source scripts/steps.sh

# sign-off of the sources, at each level
function_checks() {
  step rfp_function signoff run signoff/rfp.toml --only lock,design,bench,coverage,mutants --out "$out/rfp_function"
  step slice_function signoff run signoff/rfp_slice.toml --only lock,design,bench,coverage,mutants --out "$out/slice_function"
}

# model of the specification, and the slice view writer's Liberty patch
model_checks() {
  step model python3 -m pytest -q model/test_rfp_model.py
  step view_checks tclsh tests/view_checks_test.tcl
}

# the slice through global placement, then its floorplan and early checks
slice_flow() {
  step slice_flow make ci-flow
  step slice_floorplan env LEVEL=rfp_slice ODB=build/rfp_slice/gplace.odb openroad -exit -no_init -threads 4 checks/floorplan.tcl
  step slice_early signoff run signoff/rfp_slice.toml --early build/rfp_slice/gplace.odb --out "$out/slice_early"
}

# the top's synthesized netlist against its constraints
top_early() {
  step top_synth make rfp-synth
  step top_early signoff run signoff/rfp.toml --early build/rfp/synth.v --out "$out/rfp_early"
}

function_checks &
model_checks &
slice_flow &
top_early &
wait

summary ci
