#!/bin/bash
# Runs one flow stage unless its inputs have the same content as at its last successful run.
# usage: stage.sh STAGE OUTPUT UPSTREAM SETTINGS INPUT... -- COMMAND...
set -euo pipefail
stage=$1
output=$2
upstream=$3
settings=$4
shift 4
inputs=()
while [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
shift

stamps=${MBD_WORK:-build/mbd}/stamps
mkdir -p "$stamps"
if [ -n "$upstream" ] && [ ! -f "$stamps/$upstream" ]; then
    echo "$stage: stage $upstream has not run" >&2
    exit 1
fi

digest=$({
    echo "$settings"
    if [ -n "$upstream" ]; then cat "$stamps/$upstream"; fi
    sha256sum "${inputs[@]}"
} | sha256sum | cut -d' ' -f1)

if [ -e "$output" ] && [ "$(cat "$stamps/$stage" 2>/dev/null)" = "$digest" ]; then
    echo "$stage: up to date"
    exit 0
fi

rm -f "$stamps/$stage"
start=$(date +%s)
"$@"
echo "$digest" > "$stamps/$stage"
echo "$stage: done in $(( $(date +%s) - start )) s"
