#!/bin/bash
# CI steps for the mbd flow: placement, early sign-off, floorplan checks. Uses only the tools on the machine.
set -euo pipefail
cd "$(dirname "$0")/.."

start=$(date +%s)
make place
echo "flow: placement done in $(( $(date +%s) - start )) s"

make early
make check-floorplan
make check-floorplan-bad
make check-flow-guards
echo "flow: all steps done in $(( $(date +%s) - start )) s"
