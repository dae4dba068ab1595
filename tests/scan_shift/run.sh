#!/bin/sh
# Run the scan shift test from the repository root, e.g. run.sh NETLIST=build/layout/final.v
cd "$(dirname "$0")/../.." && exec make -f mk/owntests.mk scan-shift "$@"
