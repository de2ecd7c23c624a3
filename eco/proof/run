#!/bin/bash
# Unbounded proof of the LAST_FRAME frame counter on the release 1.1 register file
# usage: eco/proof/run SOURCES WORK [SED_SCRIPT]
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "frame_count_proof: FAIL, $1" >&2
    exit 1
}

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: eco/proof/run SOURCES WORK [SED_SCRIPT]" >&2
    exit 2
fi
sources=$1
work=$2
mutation=${3:-}

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# Register file of the patched copy
rm -rf "$work/rtl" "$work/frame_count" "$work/frame_count.sby"
mkdir -p "$work/rtl" || fail "cannot create $work"
for file in mbd_pkg.sv mbd_clock_gate.sv mbd_regs.sv; do
    cp "$sources/rtl/$file" "$work/rtl/" || fail "$sources/rtl/$file is missing"
done
grep -q "ADDRESS_LAST_FRAME" "$work/rtl/mbd_regs.sv" || fail "$sources/rtl/mbd_regs.sv has no LAST_FRAME, not a release 1.1 copy"

# Bad case
if [ -n "$mutation" ]; then
    sed -i -f "$mutation" "$work/rtl/mbd_regs.sv" || fail "$mutation did not apply"
    cmp -s "$sources/rtl/mbd_regs.sv" "$work/rtl/mbd_regs.sv" && fail "$mutation changed nothing in mbd_regs.sv"
fi

# Prove mode with one solver thread. Induction depth 2 is enough because every assertion
# compares LAST_FRAME with its value one edge earlier.
cat > "$work/frame_count.sby" <<SBY
[options]
mode prove
depth 2
timeout 50

[engines]
smtbmc yices

[script]
read_slang mbd_pkg.sv mbd_clock_gate.sv kit_clock_gate.sv mbd_regs.sv frame_count_check.sv --top mbd_regs
prep -top mbd_regs

[files]
$work/rtl/mbd_pkg.sv
$work/rtl/mbd_clock_gate.sv
$work/rtl/mbd_regs.sv
$here/kit_clock_gate.sv
$here/frame_count_check.sv
SBY

start=$SECONDS
timeout 90 sby -f -d "$work/frame_count" "$work/frame_count.sby" > "$work/frame_count.log" 2>&1
sby_status=$?
seconds=$((SECONDS - start))

# The engine's own verdict decides, never the exit code alone
log=$work/frame_count/logfile.txt
[ -f "$log" ] || fail "sby stopped with status $sby_status and left no log (see $work/frame_count.log)"
status=$(awk '{print $1; exit}' "$work/frame_count/status" 2> /dev/null)
verdict() {
    sed -n "s/.*summary: engine_0 .* returned \([A-Za-z]*\) for $1\$/\1/p" "$log" | tr 'A-Z' 'a-z' | head -1
}
basecase=$(verdict basecase)
induction=$(verdict induction)

# Every assertion of the checker must reach the solver
written=$(grep -c ": assert (" "$here/frame_count_check.sv")
solved=$(grep -c "yosys-smt2-assert" "$work/frame_count/model/design_smt2.smt2" 2> /dev/null)
solved=${solved:-0}

if [ "$sby_status" -eq 0 ] && [ "$status" = PASS ] && [ "$basecase" = pass ] && [ "$induction" = pass ] \
    && [ "$solved" -eq "$written" ]; then
    echo "frame_count_proof: basecase pass, induction pass, $solved of $written assertions, ${seconds} s"
    echo "frame_count_proof: PASS, LAST_FRAME proved from any start value"
    exit 0
fi

grep -E "Assert failed|returned|ERROR|Error|TIMEOUT" "$log" | head -8 | sed 's/^/frame_count_proof: /'
failed=$(sed -n 's/.*Assert failed in [^:]*: u_frame_count_check\.\([a-z_]*\).*/\1/p' "$log" | sort -u | tr '\n' ' ' | sed 's/ $//')
fail "status ${status:-none}, basecase ${basecase:-open}, induction ${induction:-open}, $solved of $written assertions, failed ${failed:-none}, ${seconds} s (see $log)"
