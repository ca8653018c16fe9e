#!/usr/bin/env bash
# Self-test of the routed stages' verdict (flow/corners.tcl): it must pass a
# clean stage and a listed miss, and fail every other case
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/signoff"
printf 'dqm_port_route_hold    listed for this test\n' > "$work/signoff/pending"
printf 'violation type: Short\n  srcs: net1 net2\n' > "$work/dirty.rpt"
: > "$work/clean.rpt"

# verdict SETUP HOLD REPORT: the stage's exit status
verdict() {
  set +e
  tclsh <<TCL > "$work/last.log" 2>&1
source $root/flow/corners.tcl
set level dqm_port
set root_dir $work
proc worst_slack {args} {
  if {"-max" in \$args} { return $1 }
  return $2
}
routed_stage_verdict route $3
TCL
  local status=$?
  set -e
  return $status
}

failed=0
expect() {
  local want=$1 name=$2
  shift 2
  local status=0
  verdict "$@" || status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "flow verdict self-test: $name: ${want}ed as expected"
  else
    echo "flow verdict self-test FAIL: $name: exit status $status, expected to $want"
    cat "$work/last.log"
    failed=1
  fi
}

expect pass "clean stage" 0.1 0.05 "$work/clean.rpt"
expect fail "router violation" 0.1 0.05 "$work/dirty.rpt"
expect fail "missing router report" 0.1 0.05 "$work/none.rpt"
expect fail "negative setup" -0.01 0.05 "$work/clean.rpt"
expect pass "negative hold listed in signoff/pending" 0.1 -0.02 "$work/clean.rpt"
printf '' > "$work/signoff/pending"
expect fail "negative hold not listed" 0.1 -0.02 "$work/clean.rpt"
exit $failed
