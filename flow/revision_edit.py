#!/usr/bin/env python3
"""ECO revision's edit stage: runs flow/revision_rfp.tcl, again with a pin's net
routed whole each time the router stops on that pin without an access point
(DRT-1231), as the route fix does. On run 81's base the router stopped so on
u_probe_gen.u_hash_stage.out_data[20]$_DFFE_PP_/SI, a net that the revision
had not touched.
"""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from route_fix import run_with_access_retries  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--retries", type=int, default=8)
    args = parser.parse_args()
    pins_file = os.path.join(args.out, "revision_pins.txt")
    env = dict(os.environ, REVISION_PINS=pins_file)
    run_with_access_retries("flow/revision_rfp.tcl", env, pins_file, args.retries, "revision")
    os.remove(pins_file)


if __name__ == "__main__":
    main()
