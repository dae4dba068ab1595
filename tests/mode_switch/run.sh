#!/bin/sh
# Run the mode-switch test from the repository root, e.g. run.sh SEED=7
cd "$(dirname "$0")/../.." && exec make -f mk/owntests.mk mode-switch "$@"
