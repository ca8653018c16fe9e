#!/usr/bin/env bash
# Usage: equiv.sh SBY TASK CHANGE EXPECTED
# Proves TASK of SBY with the copy of the RTL that CHANGE names, and passes
# only when the verdict is EXPECTED (PASS or FAIL).
set -euo pipefail

sby_file=$1
task=$2
change=$3
expected=$4
root=$(pwd)
build=$(realpath -m "${BUILD:-build}")
limit=${FORMAL_SECONDS:-600}

for tool in sby yosys yosys-abc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FORMAL $task $change: ERROR, $tool is not installed"
    exit 1
  fi
done

# Changed copy
# Each edit is checked against the line it replaces, so that a change of the
# RTL stops the check instead of proving the original against itself.
edit() {
  local file=$1 line=$2 text=$3 script=$4
  if [ "$(sed -n "${line}p" "$root/$file")" != "$text" ]; then
    echo "FORMAL $task $change: ERROR, $file:$line is no longer '$text'"
    exit 1
  fi
  sed "$script" "$root/$file"
}

case $change in
  armed_inverted)
    module=dqm_apb_slave
    copy=$(edit rtl/top/dqm_apb_slave.sv 148 "      end else if (take) begin" \
      '148,150c\      end else begin\n        armed <= !(take ? 1'"'"'b0 : armed);\n      end')
    ;;
  armed_set_on_take)
    module=dqm_apb_slave
    copy=$(edit rtl/top/dqm_apb_slave.sv 149 "        armed <= 1'b0;" "149s/1'b0/1'b1/")
    ;;
  armed_stuck)
    module=dqm_apb_slave
    copy=$(edit rtl/top/dqm_apb_slave.sv 147 "        armed <= 1'b1;" "147s/1'b1/1'b0/")
    ;;
  test_mode_no_reset)
    module=dqm_tap
    copy=$(edit rtl/top/dqm_tap.sv 120 "      test_mode_q <= 1'b0;" \
      '/test_mode_q <= /d; /^  sg13g2_buf_2 u_test_mode_buf/i\  always_ff @(negedge tck) begin\n    if (state == TEST_LOGIC_RESET) begin\n      test_mode_q <= 1'"'"'b0;\n    end else if (state == UPDATE_IR) begin\n      test_mode_q <= ir_shift == SCAN_CODE;\n    end\n  end\n')
    ;;
  test_mode_high)
    module=dqm_tap
    copy=$(edit rtl/top/dqm_tap.sv 134 "    .A (test_mode_q)," "134s/test_mode_q/1'b1/")
    ;;
  *)
    echo "FORMAL $task $change: ERROR, unknown change"
    exit 1
    ;;
esac

# Work folder with the sources under their project paths
work=$build/formal/${task}_$change
rm -rf "$work"
mkdir -p "$work/changed"
ln -s "$root/rtl" "$work/rtl"
ln -s "$root/tests" "$work/tests"
printf '%s\n' "$copy" | sed "s/^module $module (/module ${module}_changed (/" > "$work/changed/changed.sv"
cp "$root/$sby_file" "$work/"
diff "$root/rtl/top/$module.sv" "$work/changed/changed.sv" > "$work/change.diff" || true

start=$(date +%s)
cd "$work"
timeout "$limit" sby -f "$(basename "$sby_file")" "$task" > sby.log 2>&1 || true
seconds=$(( $(date +%s) - start ))

name=$(basename "$sby_file" .sby)
verdict=$(awk '{print $1}' "${name}_$task/status" 2> /dev/null || echo TIMEOUT)
[ -n "$verdict" ] || verdict=TIMEOUT

echo "FORMAL $task $change: $verdict in $seconds s (expected $expected), log $work/sby.log"
if [ "$verdict" = FAIL ]; then
  grep -h 'failed assertion' sby.log | sed 's/^SBY [0-9:]* \[[^]]*\] summary: */  /'
  echo "  trace $work/${name}_$task/engine_0/trace.vcd"
fi
[ "$verdict" = "$expected" ]
