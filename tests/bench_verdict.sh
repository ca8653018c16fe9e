#!/usr/bin/env bash
# Verdict on one bench log: bench_verdict.sh TEST LOG [LABEL]
# The run must end on BENCH PASS, and a rate run must print each of its
# figures with an integer value.
set -uo pipefail

test=${1:?usage: bench_verdict.sh TEST LOG [LABEL]}
log=${2:?usage: bench_verdict.sh TEST LOG [LABEL]}
label=${3:-$test}

case $test in
  throughput) figures="cycles_per_pair throughput_cycles_per_pair full_phase_cycles_per_pair burst_phase_cycles_per_pair insert_cycles_at_tail_end" ;;
  full) figures="full_cycles_per_pair" ;;
  burst) figures="burst_cycles_per_pair port1_cycles_per_enqueue" ;;
  *) figures="" ;;
esac

fail() {
  echo "bench $label: FAIL, $1"
  [ -f "$log" ] && grep -v '^- ' "$log" | grep -E 'BENCH (ERROR|FAIL)' | head -n 5
  exit 1
}

[ -s "$log" ] || fail "no log at $log"
[ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] || fail "the log does not end on BENCH PASS"
! grep -q 'BENCH FAIL' "$log" || fail "the log holds BENCH FAIL"

shown=""
for figure in $figures; do
  values=$(grep -E "^FIGURE $figure " "$log" | cut -d' ' -f3-)
  [ -n "$values" ] || fail "figure $figure missing"
  [ "$(echo "$values" | wc -l)" -eq 1 ] || fail "figure $figure printed more than once"
  [[ $values =~ ^[0-9]+$ ]] || fail "figure $figure is not a number: $values"
  shown="$shown $figure $values"
done

echo "bench $label: pass${shown:+ (${shown# })}"
