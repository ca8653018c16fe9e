#!/usr/bin/env bash
# Build the dqm_top testbench and run tests on one build: run_bench.sh TEST[,TEST...] [DEFINE=VALUE ...]
# Example: tests/run_bench.sh throughput,full,burst DQM_HEAD_DEPTH=16
# SIM is the compile command, which takes Verilator's options (default verilator).
# The bench is built with its probes inside the design (tests/probes), which
# sign-off's own build of the bench leaves out.
# SEED picks the seed, RTL_FILES replaces the RTL file list, and BUILD names
# the build folder (default build under the repository).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
tests=${1:?usage: run_bench.sh TEST[,TEST...] [DEFINE=VALUE ...]}
shift

defines=()
tag=bench
for define in "$@"; do
  defines+=("+define+$define")
  tag="${tag}_${define//[^A-Za-z0-9]/_}"
done

# The run below starts from the repository, so a relative BUILD is resolved first
build_root=${BUILD:-$root/build}
case $build_root in
  /*) ;;
  *) build_root=$PWD/$build_root ;;
esac

sim=${SIM:-verilator}
build=$build_root/tb/$tag
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

if [ -n "${RTL_FILES:-}" ]; then
  read -r -a rtl <<< "$RTL_FILES"
  build=$build.custom
else
  rtl=("$root"/rtl/common/*.sv "$root"/rtl/port/*.sv "$root"/rtl/top/*.sv
       "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v
       "$sram"/RM_IHPSG13_1P_256x48_c2_bm_bist.v
       "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
       "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
       "$cells"/sg13g2_stdcell.v "$cells"/sg13g2_udp.v)
fi

mkdir -p "$build"
# Split and built at -O1 as the Makefile's bench, since one large file at the
# default optimisation takes most of the build
$sim --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --output-split 20000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module dqm_tb -I"$root/tb" -I"$root/rtl/port" -I"$root/rtl/top" -I"$root/rtl/common" \
  -I"$root/tests/probes" +define+DQM_BENCH_PROBES \
  "${defines[@]}" --Mdir "$build" -o dqm_tb \
  "${rtl[@]}" "$root/tb/dqm_tb_pkg.sv" "$root/tb/dqm_tb.sv" > "$build/compile.log" 2>&1 || {
  tail -n 40 "$build/compile.log"
  echo "BENCH FAIL: build"
  exit 1
}

cd "$root"
failed=0
for test in ${tests//,/ }; do
  log=$build/$test.log
  status=0
  "$build/dqm_tb" "+test=$test" "+seed=${SEED:-1}" +period_ns=6.4 > "$log" 2>&1 || status=$?

  # The simulator adds its own lines after $finish, each starting with "- ".
  # They stay in the log and are left out here, so that the bench's verdict
  # is the last line printed. The probes' renewal figures come after the
  # verdict, so the last line is looked for without them.
  grep -v '^- ' "$log"
  last=$(grep -v -e '^- ' -e '^FIGURE renew_' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "BENCH FAIL: $test exited with $status, log in $log"
    failed=1
  fi
done
exit $failed
