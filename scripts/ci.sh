#!/bin/bash
# Landing checks: the function checks of sign-off beside the flow through placement with its own checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Function checks and the flow share the machine: 6 threads and 8
signoff run signoff/mbd.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci-function \
    > build/ci/function.log 2>&1 &
function_job=$!
bash flow/ci_flow.sh > build/ci/flow.log 2>&1 &
flow_job=$!

passed=0
failed=0
wait $function_job
function_status=$?
wait $flow_job
flow_status=$?

for step in function flow; do
    status_name=${step}_status
    echo "== $step"
    tail -n 25 build/ci/$step.log
    if [ "${!status_name}" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $step"
    else
        failed=$((failed + 1))
        echo "FAIL $step (exit ${!status_name}, log in build/ci/$step.log)"
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
