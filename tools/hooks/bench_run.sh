#!/usr/bin/env bash
# =====================================================================
# bench_run.sh  One testbench run in the simulator, judged by its verdict
# =====================================================================
# usage: bench_run.sh FILELIST TOP LOG PLUSARGS...
#
# Registers start at X. The SRAM models start from random contents in
# two states, because the scrubber reads rows before any write from the
# first cycle after reset, and their X contents would hold its write-back
# request unknown in four states for good, which no real start does.
# The bench ends with $finish after BENCH PASS or BENCH FAIL, so the
# simulator's exit code alone does not tell them apart: the run passes
# only when its log holds BENCH PASS and neither BENCH FAIL nor an error.
set -u

if [ $# -lt 3 ]; then
    echo "bench_run.sh: usage: bench_run.sh FILELIST TOP LOG PLUSARGS..." >&2
    exit 2
fi
filelist=$1
top=$2
log=$3
shift 3

poppy sim -f "$filelist" --top "$top" --timescale 1ns/1ps \
    --threads "${SIM_THREADS:-1}" --build-threads "${SIM_THREADS:-1}" --seed 1 \
    --two-state=random:1 --two-state-module fakeram_256x64 --two-state-module fakeram7_256x32 \
    --two-state-module fakeram7_64x256 "$@" > "$log" 2>&1
status=$?

if grep -q "BENCH FAIL" "$log" || grep -q -E "^(ERROR|%Error|Error)" "$log"; then
    echo "bench_run.sh: $top $*: BENCH FAIL or error in $log" >&2
    exit 1
fi
if ! grep -q "BENCH PASS" "$log"; then
    echo "bench_run.sh: $top $*: no verdict in $log (simulator exit $status)" >&2
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "bench_run.sh: $top $*: simulator exit $status in $log" >&2
    exit 1
fi
exit 0
