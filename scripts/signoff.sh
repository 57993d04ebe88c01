#!/usr/bin/env bash
# Full sign-off, run by `make signoff`: every level from a clean build to GDS, the
# sign-off command on each configuration, then the project's own measurements.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/signoff_steps
rm -rf "$out"
mkdir -p "$out"

source scripts/steps.sh

# layouts
step build make all

# the sign-off command, slice first because the top's levels check reads its run
step signoff_rfp_slice signoff run signoff/rfp_slice.toml
step signoff_rfp signoff run signoff/rfp.toml

# own measurements on the final layouts
for level in rfp_slice rfp; do
  step floorplan_$level env LEVEL=$level ODB=build/$level/final.odb openroad -exit -no_init -threads 4 checks/floorplan.tcl
  step slvt_share_$level env ODB=build/$level/final.odb openroad -exit -no_init -threads 4 checks/slvt_share.tcl
  step utilization_$level env ODB=build/$level/floorplan.odb openroad -exit -no_init -threads 4 checks/utilization.tcl
  step clock_tree_$level env LEVEL=$level sta -no_init -exit -threads 4 checks/clock_tree.tcl
done
step flat_timing sta -no_init -exit -threads 4 checks/flat_timing.tcl
step scan_flush_rfp_slice python3 checks/scan_flush.py --top rfp_slice --chains 8 --netlist build/rfp_slice/final.v
step scan_flush_rfp python3 checks/scan_flush.py --top rfp --chains 9 --netlist build/rfp/final.v --netlist build/rfp_slice/final.v
step reset_xstate python3 checks/reset_xstate.py

summary signoff
