#!/usr/bin/env bash
# Full sign-off, run by `make signoff`: every level from a clean build to GDS, the
# sign-off command on each configuration and the project's own measurements.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_steps
rm -rf "$out"
mkdir -p "$out"

source scripts/steps.sh

# The sign-off command on each level (its figures written to runs/signoff.csv)
# and the project's own measurements of that level. The top's levels check
# reads the slice's run, so the top's run waits for it.
level_checks() {
  local level=$1
  if [ "$level" = rfp ]; then
    step signoff_$level signoff run signoff/$level.toml -j 8 --record
  else
    step signoff_$level signoff run signoff/$level.toml -j 6 --record
  fi
}

measurements() {
  local level=$1
  step floorplan_$level env LEVEL=$level ODB=build/$level/final.odb openroad -exit -no_init -threads 4 checks/floorplan.tcl
  step slvt_share_$level env ODB=build/$level/final.odb openroad -exit -no_init -threads 4 checks/slvt_share.tcl
  step utilization_$level env ODB=build/$level/floorplan.odb openroad -exit -no_init -threads 4 checks/utilization.tcl
  step clock_tree_$level env LEVEL=$level sta -no_init -exit -threads 4 checks/clock_tree.tcl
}

built() {
  if grep -q "^FAIL $1" "$out/steps.txt"; then
    wait
    summary signoff
    exit 1
  fi
}

# The slice is built and checked while the top is built.
step build_rfp_slice make rfp_slice-gds rfp_slice-image rfp_slice-abstract
built build_rfp_slice
level_checks rfp_slice &
slice_signoff=$!
measurements rfp_slice &
step scan_flush_rfp_slice python3 checks/scan_flush.py --top rfp_slice --chains 8 --netlist build/rfp_slice/final.v &
step build_rfp make all
built build_rfp

# the top, and the unit as a whole
wait $slice_signoff
level_checks rfp &
measurements rfp &
step flat_timing sta -no_init -exit -threads 4 checks/flat_timing.tcl &
step scan_flush_rfp python3 checks/scan_flush.py --top rfp --chains 9 --netlist build/rfp/final.v --netlist build/rfp_slice/final.v &
step reset_xstate python3 checks/reset_xstate.py &
wait

# The ECO revision is built on the base's final databases, and signed off
# on its own steps even where the base has failed.
base_status=0
summary signoff || base_status=1
bash scripts/signoff_eco.sh
eco_status=$?
exit $(( base_status | eco_status ))
