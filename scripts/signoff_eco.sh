#!/usr/bin/env bash
# Sign-off of the ECO revision, run by `make signoff` once the base has passed
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_eco_steps
rm -rf "$out"
mkdir -p "$out"

source scripts/steps.sh

built() {
  if grep -q "^FAIL $1" "$out/steps.txt"; then
    wait
    summary revision
    exit 1
  fi
}

flat_timing_eco() {
  env FUNC_SDC=constraints/rfp_func_eco.sdc SHIFT_SDC=constraints/rfp_shift_eco.sdc \
    TOP_NETLIST=build/rfp_eco/final.v TOP_PARASITICS=build/rfp_eco/final \
    sta -no_init -exit -threads 4 checks/flat_timing.tcl
}

# The slice's revision is its base, checked while the top's revision is built.
# The top's levels check reads the slice's ECO run, so the top's run waits for it.
step build_rfp_slice_revision make rfp_slice-revision
built build_rfp_slice_revision
step signoff_rfp_slice_eco signoff run signoff/rfp_slice_eco.toml -j 6 --record &
slice_signoff=$!
step eco_changes_rfp_slice env LEVEL=rfp_slice ECO_ODB=build/rfp_slice/final.odb \
  openroad -exit -no_init -threads 4 checks/eco_changes.tcl &
step build_rfp_revision make revision
built build_rfp_revision

# the top's revision, and the unit as a whole
wait $slice_signoff
step signoff_rfp_eco signoff run signoff/rfp_eco.toml -j 8 --record &
step eco_changes_rfp env LEVEL=rfp ECO_ODB=build/rfp_eco/final.odb openroad -exit -no_init -threads 4 checks/eco_changes.tcl &
step slvt_share_rfp_eco env ODB=build/rfp_eco/final.odb openroad -exit -no_init -threads 4 checks/slvt_share.tcl &
step utilization_rfp_eco env ODB=build/rfp_eco/final.odb openroad -exit -no_init -threads 4 checks/utilization.tcl &
step clock_tree_rfp_eco env LEVEL=rfp SDC=constraints/rfp_func_eco.sdc SHIFT_SDC=constraints/rfp_shift_eco.sdc \
  TOP_NETLIST=build/rfp_eco/final.v TOP_PARASITICS=build/rfp_eco/final REPORT_DIR=build/checks/rfp_eco \
  sta -no_init -exit -threads 4 checks/clock_tree.tcl &
step flat_timing_eco flat_timing_eco &
step scan_flush_rfp_eco python3 checks/scan_flush.py --top rfp --chains 9 --netlist build/rfp_eco/final.v \
  --netlist build/rfp_slice/final.v --work build/checks/scan_flush_rfp_eco &
wait

summary revision
