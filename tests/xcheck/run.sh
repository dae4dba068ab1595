#!/bin/sh
# Run the unknown-output check from the repository root, e.g. run.sh SEED=7
cd "$(dirname "$0")/../.." && exec make -f mk/owntests.mk xcheck "$@"
