#!/usr/bin/env bash
# Verdict on one bench log: bench_verdict.sh TEST LOG [LABEL [KEY]]
# The run must end on BENCH PASS, and a rate run or walk13 must print each
# of its figures with an integer value, even when listed. A run that
# tests/listed_misses.txt lists under 'bench KEY PREFIX' may fail only with
# errors whose message starts with PREFIX, and is then printed as a listed
# miss. A listed run that passes fails the verdict, so that its row is
# removed.
set -uo pipefail

test=${1:?usage: bench_verdict.sh TEST LOG [LABEL [KEY]]}
log=${2:?usage: bench_verdict.sh TEST LOG [LABEL [KEY]]}
label=${3:-$test}
key=${4:-$test}
listed=$(awk -v key="$key" '$1 == "bench" && $2 == key { print $3; exit }' "$(dirname "$0")/listed_misses.txt")

case $test in
  throughput) figures="cycles_per_pair throughput_cycles_per_pair full_phase_cycles_per_pair burst_phase_cycles_per_pair insert_cycles_at_tail_end" ;;
  full) figures="full_cycles_per_pair" ;;
  burst) figures="burst_cycles_per_pair port1_cycles_per_enqueue" ;;
  walk13) figures="longest_walk_cycles_port0 longest_placement_cycles backlog_drops" ;;
  *) figures="" ;;
esac

fail() {
  echo "bench $label: FAIL, $1"
  [ -f "$log" ] && grep -v '^- ' "$log" | grep -E 'BENCH (ERROR|FAIL)' | head -n 5
  exit 1
}

[ -s "$log" ] || fail "no log at $log"

shown=""
for figure in $figures; do
  values=$(grep -E "^FIGURE $figure " "$log" | cut -d' ' -f3-)
  [ -n "$values" ] || fail "figure $figure missing"
  [ "$(echo "$values" | wc -l)" -eq 1 ] || fail "figure $figure printed more than once"
  [[ $values =~ ^[0-9]+$ ]] || fail "figure $figure is not a number: $values"
  shown="$shown $figure $values"
done

if [ -n "$listed" ]; then
  [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ] || fail "listed as a miss in tests/listed_misses.txt, but it passes"
  errors=$(grep -c 'BENCH ERROR' "$log")
  matching=$(grep 'BENCH ERROR' "$log" | sed 's/^.*, cycle [0-9]*: //' | grep -c "^$listed")
  [ "$errors" -gt 0 ] && [ "$errors" -eq "$matching" ] || fail "listed as a miss on '$listed' errors only, but it fails otherwise"
  echo "bench $label: listed miss${shown:+ (${shown# })}, $(grep 'BENCH ERROR' "$log" | sed 's/^.*, cycle [0-9]*: //' | head -n 1)"
  exit 0
fi
[ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] || fail "the log does not end on BENCH PASS"
! grep -q 'BENCH FAIL' "$log" || fail "the log holds BENCH FAIL"

echo "bench $label: pass${shown:+ (${shown# })}"
