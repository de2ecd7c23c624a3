#!/bin/bash
# Landing checks: the function checks of sign-off beside the flow through placement with its own checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# The grade's sources first, since two of its jobs read them
make --no-print-directory grade-src > build/ci/grade_src.log 2>&1 || { cat build/ci/grade_src.log; exit 1; }

# Function checks of release 1.0, of the patched release 1.1 copy and of the 1.1 GHz grade, and the flows of
# release 1.0 and of the grade, share the machine: 4 threads for each function check and 8 for each flow
signoff run signoff/mbd.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function \
    > build/ci/function.log 2>&1 &
function_job=$!
{ make --no-print-directory eco1-src && \
    signoff run signoff/mbd_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-function-eco1; } \
    > build/ci/function_eco1.log 2>&1 &
function_eco1_job=$!
bash flow/ci_flow.sh > build/ci/flow.log 2>&1 &
flow_job=$!

# The 1.1 GHz grade: its bench at 908 ps with sign-off's seeds and eight more for each run, and its flow
# through placement beside release 1.0's
{ signoff run signoff/mbd_1100mhz.toml --only lock,design,bench -j 4 --out build/signoff/ci-function-1100mhz && \
    scripts/bench_seeds --design build/mbd_1100mhz/src/design.json --bench build/signoff/ci-function-1100mhz/bench/obj/bench \
        --seeds 101-108 --jobs 4 --logs build/ci/bench_seeds && \
    if scripts/bench_seeds --design tests/cases/bench_seeds_unserved_period.json \
        --bench build/signoff/ci-function-1100mhz/bench/obj/bench --seeds 101 --jobs 4 --logs build/ci/bench_seeds_bad; \
    then echo "bench_seeds: a period the bench can't serve passed"; false; else echo "bench_seeds: failed as expected"; fi; } \
    > build/ci/function_1100mhz.log 2>&1 &
function_1100mhz_job=$!
{ start=$(date +%s) && make --no-print-directory grade-place && \
    echo "flow_1100mhz: placement done in $(( $(date +%s) - start )) s" && \
    make --no-print-directory grade-early && make --no-print-directory grade-check-floorplan && \
    echo "flow_1100mhz: all steps done in $(( $(date +%s) - start )) s"; } > build/ci/flow_1100mhz.log 2>&1 &
flow_1100mhz_job=$!

# The AHB bridge through resets of either domain, with its bad cases
{ make --no-print-directory ahb-reset-race && make --no-print-directory ahb-reset-race-bad; } \
    > build/ci/ahb_reset_race.log 2>&1 &
ahb_reset_race_job=$!

# The ECO's netlist scripts, after the jobs above (they read release 1.0's synthesis and the patched copy):
# the patched synthesis's register names aligned with release 1.0's, the arm command and the gates that
# form it again found in release 1.0's synthesis, and the change check passing on the patched synthesis and
# failing on a netlist without the change
eco_scripts() {
    make --no-print-directory -o eco1-src eco1-synth && \
    python3 eco/align_names.py build/mbd/results/1_synth.v build/mbd_eco1/synth/results/1_synth.v \
        build/ci/aligned.v build/ci/align_names.rpt && \
    python3 eco/locate.py --netlist build/mbd/results/1_synth.v --out build/ci/points.tcl && \
    grep -q "cmd_arm_pins {{" build/ci/points.tcl && \
    python3 eco/check_change.py build/mbd_eco1/synth/results/1_synth.v build/ci/aligned.v build/ci/check_change.rpt && \
    if python3 eco/check_change.py build/mbd/results/1_synth.v build/ci/aligned.v build/ci/check_change_bad.rpt; then
        echo "check_change: a netlist without the change passed"; false
    else
        echo "check_change: failed as expected on a netlist without the change"
    fi
}

passed=0
failed=0
wait $function_job
function_status=$?
wait $function_eco1_job
function_eco1_status=$?
wait $flow_job
flow_status=$?
wait $function_1100mhz_job
function_1100mhz_status=$?
wait $flow_1100mhz_job
flow_1100mhz_status=$?
wait $ahb_reset_race_job
ahb_reset_race_status=$?

if [ "$function_eco1_status" -eq 0 ] && [ "$flow_status" -eq 0 ]; then
    eco_scripts > build/ci/eco_scripts.log 2>&1
    eco_scripts_status=$?
else
    echo "not run: the patched copy or release 1.0's synthesis failed" > build/ci/eco_scripts.log
    eco_scripts_status=1
fi

for step in function function_eco1 flow function_1100mhz flow_1100mhz ahb_reset_race eco_scripts; do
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
