#!/bin/bash
# Landing checks: the function checks of sign-off beside the flow through placement with its own checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Function checks of release 1.0 and of the patched release 1.1 copy, and the flow, share the machine:
# 4 threads each for the function checks and 8 for the flow
signoff run signoff/mbd.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function \
    > build/ci/function.log 2>&1 &
function_job=$!
{ make --no-print-directory eco1-src && \
    signoff run signoff/mbd_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function-eco1; } \
    > build/ci/function_eco1.log 2>&1 &
function_eco1_job=$!
bash flow/ci_flow.sh > build/ci/flow.log 2>&1 &
flow_job=$!

passed=0
failed=0
wait $function_job
function_status=$?
wait $function_eco1_job
function_eco1_status=$?
wait $flow_job
flow_status=$?

for step in function function_eco1 flow; do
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
