#!/usr/bin/env bash
# Usage: prove.sh SBY TASK EXPECTED
# Runs TASK of SBY on the RTL as it is and passes only when the verdict is
# EXPECTED: PASS for a proof, FAIL for a found trace.
set -euo pipefail

sby_file=$1
task=$2
expected=$3
root=$(pwd)
build=$(realpath -m "${BUILD:-build}")
limit=${FORMAL_SECONDS:-600}
name=$(basename "$sby_file" .sby)

for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FORMAL $name $task: ERROR, $tool is not installed"
    exit 1
  fi
done
if [ ! -f "$root/$sby_file" ]; then
  echo "FORMAL $name $task: ERROR, $sby_file is missing"
  exit 1
fi

# Work folder with the sources under their project paths
work=$build/formal/${name}_$task
rm -rf "$work"
mkdir -p "$work"
ln -s "$root/rtl" "$work/rtl"
ln -s "$root/tests" "$work/tests"
cp "$root/$sby_file" "$work/"

start=$(date +%s)
cd "$work"
status=0
timeout "$limit" sby -f "$(basename "$sby_file")" "$task" > sby.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

# The status file holds PASS, FAIL, UNKNOWN or ERROR
verdict=$(awk '{print $1}' "${name}_$task/status" 2> /dev/null || true)
if [ "$status" -eq 124 ]; then
  verdict=TIMEOUT
elif [ -z "$verdict" ]; then
  verdict=ERROR
fi

# A failed run counts only with its trace
trace=$(sed -n 's/.*summary: counterexample trace[^:]*: *//p' sby.log | head -n 1)
if [ "$verdict" = FAIL ] && [ ! -s "$trace" ]; then
  verdict="FAIL without a trace"
fi

echo "FORMAL $name $task: $verdict in $seconds s (expected $expected), log $work/sby.log"
if [ "$verdict" = FAIL ]; then
  grep -h 'failed assertion' sby.log | sed 's/^SBY [0-9:]* \[[^]]*\] summary: */  /'
  echo "  trace $work/$trace"
fi
[ "$verdict" = "$expected" ]
