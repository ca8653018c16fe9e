#!/bin/bash
# Self-test of the timed runs' verdict and the reset trace on doctored inputs
# Usage: timing_violations_selftest.sh WORK_DIR
set -u
work=$1
check=check_timing_violations_selftest
rm -rf "$work"
mkdir -p "$work"
cd "$work" || exit 1
root=$OLDPWD
verdict="python3 $root/tools/timing_violations.py"
trace="python3 $root/tests/sim/reset_tree.py"
scan_rows="python3 $root/tests/sim/scan_data_rows.py"
failed=0
cases=0

# Partition netlist: flow_31__5 is cleared through buffers and the
# synchroniser, entry_0__0 through an inverter pair
cat > netlist.v <<'EOF'
module dqm_port (clk, rst_n, test_mode);
 input clk;
 input rst_n;
 input test_mode;
 wire n1, n2, n3, n4, n5, n6, s1, s2, q1, q2, d;
 sg13g2_buf_2 input1 (.A(rst_n), .X(n1));
 sg13g2_buf_1 fanout1 (.A(n1), .X(n2));
 sg13g2_sdfrbpq_1 \u_reset_sync/stage1_reg  (.Q(s1), .CLK(clk), .RESET_B(n2), .SCD(d), .D(n3), .SCE(d));
 sg13g2_sdfrbpq_1 \u_reset_sync/stage2_reg  (.Q(s2), .CLK(clk), .RESET_B(n2), .SCD(d), .D(s1), .SCE(d));
 sg13g2_mux2_2 \u_reset_sync/u_bypass/u_cell  (.A0(s2), .A1(n1), .S(test_mode), .X(n3));
 sg13g2_buf_4 fanout2 (.A(n3), .X(n4));
 sg13g2_inv_1 rebuffer1 (.A(n4), .Y(n5));
 sg13g2_inv_1 rebuffer2 (.A(n5), .Y(n6));
 sg13g2_sdfrbpq_1 \u_cache/flow_31__5__reg  (.Q(q1), .CLK(clk), .RESET_B(n4), .SCD(s2), .D(q1), .SCE(d));
 sg13g2_sdfrbpq_1 \u_inbuf/entry_0__0__reg  (.Q(q2), .CLK(clk), .RESET_B(n6), .SCD(q1), .D(q2), .SCE(d));
 sg13g2_tielo tie (.L_LO(d));
endmodule
EOF
head -n 12 netlist.v > truncated.v

cat > windows.txt <<'EOF'
# Reset windows of the partitions' rst_n pins in ps
window tap_bist_tb.u_dut.u_port2 5830 220253
window tap_bist_tb.u_dut.u_port2 22700619 22741853
end
EOF
grep -v '^end' windows.txt > windows_cut.txt

header=$(printf 't\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by')
early=$(printf '8056\ttap_bist_tb.u_dut.u_port0.u_cache/node_1__0__reg\tsg13g2_sdfrbpq_1\t$setup\t8100\t8056\t300\t256')
row() {
  printf '%s\n%s\n%s\t%s\tsg13g2_sdfrbpq_1\t$setup\t%s\t22701206\t323\t66\n' "$header" "$early" "$1" "$2" "$3"
}
row 22701206 tap_bist_tb.u_dut.u_port2.u_cache/flow_31__5__reg 22701463 > good.tchk
row 22701206 tap_bist_tb.u_dut.u_port2.u_inbuf/entry_0__0__reg 22701463 > inverter.tchk
row 22741600 tap_bist_tb.u_dut.u_port2.u_cache/flow_31__5__reg 22741853 > after_window.tchk
row 22701206 tap_bist_tb.u_dut.u_port1.u_cache/flow_31__5__reg 22701463 > other_copy.tchk
row 22701206 tap_bist_tb.u_dut.u_cache/flow_31__5__reg 22701463 > top_level.tchk
sed 's/\t323\t/\tabc\t/' good.tchk > unparsable.tchk

# $1 case, $2 expected PASS or FAIL, $3... command
expect() {
  local name=$1 wanted=$2 output status line
  shift 2
  cases=$((cases + 1))
  output=$("$@" 2>&1)
  status=$?
  line=$(grep -E '^(CHECK [a-z_]+ (PASS|FAIL)|reset_tree|scan_data_rows)' <<< "$output" | tail -1)
  [ -z "$line" ] && line=$(tail -1 <<< "$output")
  if [ "$wanted" = PASS ] && [ $status -eq 0 ] && grep -q '^CHECK selftest PASS' <<< "$output"; then
    echo "$check: $name passes as it must: $line"
  elif [ "$wanted" = PASS ] && [ $status -eq 0 ] && [[ "${line%%:*}" =~ ^(reset_tree|scan_data_rows)$ ]]; then
    echo "$check: $name passes as it must: $line"
  elif [ "$wanted" = FAIL ] && [ $status -ne 0 ] && grep -qE '^(CHECK selftest|reset_tree|scan_data_rows) FAIL' <<< "$output"; then
    echo "$check: $name fails as it must: $line"
  else
    echo "$check: $name gave status $status, wanted $wanted: $line"
    failed=1
  fi
}

# Netlist trace
expect "trace of the doctored netlist" PASS $trace netlist.v flops.txt
if [ -f flops.txt ] && [ "$(grep -v '^#' flops.txt | tr '\n' ' ')" != "u_cache/flow_31__5__reg u_reset_sync/stage1_reg u_reset_sync/stage2_reg end " ]; then
  echo "$check: the trace found $(grep -v '^#' flops.txt | tr '\n' ' ')"
  failed=1
fi
expect "missing netlist" FAIL $trace missing.v unused.txt
expect "truncated netlist" FAIL $trace truncated.v unused.txt
sed 's/sg13g2_buf_2 input1/sg13g2_inv_2 input1/' netlist.v > inverted.v
expect "netlist with an inverter after rst_n" FAIL $trace inverted.v unused.txt

# Verdict
expect "good report" PASS $verdict selftest good.tchk 200000 windows.txt flops.txt
expect "late row at a flop reset through inverters" FAIL $verdict selftest inverter.tchk 200000 windows.txt flops.txt
expect "late row at the rise of rst_n" FAIL $verdict selftest after_window.tchk 200000 windows.txt flops.txt
expect "late row in a copy without a window" FAIL $verdict selftest other_copy.tchk 200000 windows.txt flops.txt
expect "late row at a top-level flop" FAIL $verdict selftest top_level.tchk 200000 windows.txt flops.txt
expect "good report without the reset rule" FAIL $verdict selftest good.tchk 200000
expect "missing report" FAIL $verdict selftest missing.tchk 200000 windows.txt flops.txt
expect "unparsable report" FAIL $verdict selftest unparsable.tchk 200000 windows.txt flops.txt
expect "missing window record" FAIL $verdict selftest good.tchk 200000 missing.txt flops.txt
expect "window record without its end" FAIL $verdict selftest good.tchk 200000 windows_cut.txt flops.txt
expect "missing flop list" FAIL $verdict selftest good.tchk 200000 windows.txt missing.txt

# Scan data checks: the top's u_regs/rsp_valid_reg takes SCE from scan_en
# through a buffer and an inverter pair, u_regs/odd_reg through one inverter;
# the partition's flop takes it through a delay cell, and the top drives
# u_port0's scan_en through a buffer. u_regs/near_reg's SCD setup limit lies
# within 1 ps of its D setup limit.
cat > scan_top.v <<'EOF'
module dqm_top (clk, scan_en, d);
 input clk;
 input scan_en;
 input d;
 wire e1, e2, e3, e4, q1, q2, q3, p1;
 sg13g2_buf_1 input9 (.A(scan_en), .X(e1));
 sg13g2_inv_2 rebuffer1 (.A(e1), .Y(e2));
 sg13g2_inv_4 rebuffer2 (.A(e2), .Y(e3));
 sg13g2_inv_1 rebuffer3 (.A(e1), .Y(e4));
 sg13g2_sdfrbpq_1 \u_regs/rsp_valid_reg  (.Q(q1), .CLK(clk), .RESET_B(d), .SCD(q2), .D(d), .SCE(e3));
 sg13g2_sdfrbpq_1 \u_regs/odd_reg  (.Q(q2), .CLK(clk), .RESET_B(d), .SCD(q1), .D(d), .SCE(e4));
 sg13g2_sdfrbpq_1 \u_regs/near_reg  (.Q(q3), .CLK(clk), .RESET_B(d), .SCD(q1), .D(d), .SCE(e3));
 sg13g2_buf_2 fanout4 (.A(e1), .X(p1));
 dqm_port u_port0 (.clk(clk), .scan_en(p1), .d(d));
endmodule
EOF
cat > scan_port.v <<'EOF'
module dqm_port (clk, scan_en, d);
 input clk;
 input scan_en;
 input d;
 wire e1, q1;
 sg13g2_dlygate4sd3_1 hold1 (.A(scan_en), .X(e1));
 sg13g2_sdfrbpq_1 \u_cache/flow_0__0__reg  (.Q(q1), .CLK(clk), .RESET_B(d), .SCD(d), .D(q1), .SCE(e1));
endmodule
EOF
# $1 instance, $2 D setup limit (min value)
sdf_cell() {
  printf ' (CELL\n  (CELLTYPE "sg13g2_sdfrbpq_1")\n  (INSTANCE %s)\n  (TIMINGCHECK\n' "$1"
  printf '    (SETUP (posedge SCE) (posedge CLK) (0.1231:0.1231:0.1231))\n'
  printf '    (SETUP (posedge SCD) (posedge CLK) (0.1318:0.1318:0.2000))\n'
  printf '    (HOLD (posedge SCD) (posedge CLK) (-0.1035:-0.1035:-0.1035))\n'
  printf '    (RECOVERY (posedge RESET_B) (posedge CLK) (0.0877:0.0877:0.0877))\n'
  printf '    (SETUP (posedge D) (posedge CLK) (%s:0.1619:0.1619))\n' "$2"
  printf '    (WIDTH (posedge CLK) (0.1007:0.1007:0.1007))\n  )\n )\n'
}
{ echo '(DELAYFILE'; sdf_cell 'u_regs\/rsp_valid_reg' 0.1619; sdf_cell 'u_regs\/odd_reg' 0.1619
  sdf_cell 'u_regs\/near_reg' 0.1322; echo ')'; } > scan_top.sdf
{ echo '(DELAYFILE'; sdf_cell 'u_cache\/flow_0__0__reg' 0.1619; echo ')'; } > scan_port.sdf
sed 's/(SETUP (posedge SCE)/(SETUPX (posedge SCE)/' scan_top.sdf > scan_top_unreadable.sdf
scope=tap_bist_tb.u_dut
# $1 instance under the scope, $2 check, $3 limit
scan_row() {
  printf '%s\n%s\n1888670387\t%s.%s\tsg13g2_sdfrbpq_1\t%s\t1888670512\t1888670387\t%s\t7\n' \
    "$header" "$early" "$scope" "$1" "$2" "$3"
}
scan_row u_regs/rsp_valid_reg '$setup' 132 > scan_good.tchk
scan_row u_port0.u_cache/flow_0__0__reg '$setup' 132 > scan_port.tchk
scan_row u_regs/odd_reg '$setup' 132 > scan_odd.tchk
scan_row u_regs/rsp_valid_reg '$setup' 162 > scan_data_pin.tchk
scan_row u_regs/near_reg '$setup' 132 > scan_near.tchk
scan_row u_regs/rsp_valid_reg '$hold' 132 > scan_kind.tchk

expect "scan data list of the doctored netlists" PASS $scan_rows $scope min scan_top.v scan_top.sdf scan_port.v scan_port.sdf scan_rows.txt
listed=$(grep '^row ' scan_rows.txt 2>/dev/null | sort | tr '\n' ';')
wanted="row $scope.u_port0.u_cache/flow_0__0__reg \$hold -104;row $scope.u_port0.u_cache/flow_0__0__reg \$setup 132;"
wanted+="row $scope.u_regs/near_reg \$hold -104;row $scope.u_regs/rsp_valid_reg \$hold -104;"
wanted+="row $scope.u_regs/rsp_valid_reg \$setup 132;"
if [ "$listed" != "$wanted" ]; then
  echo "$check: the scan data list holds $listed"
  failed=1
fi
expect "scan data list from an SDF with an unreadable check" FAIL $scan_rows $scope min scan_top.v scan_top_unreadable.sdf scan_port.v scan_port.sdf unused.txt
expect "scan data list from a missing netlist" FAIL $scan_rows $scope min missing.v scan_top.sdf scan_port.v scan_port.sdf unused.txt
expect "scan data list of an unknown SDF value" FAIL $scan_rows $scope mid scan_top.v scan_top.sdf scan_port.v scan_port.sdf unused.txt
grep -v '^end' scan_rows.txt > scan_rows_cut.txt
expect "row at a top flop's scan data check" PASS $verdict selftest scan_good.tchk 200000 windows.txt flops.txt scan_rows.txt
expect "row at a partition flop's scan data check" PASS $verdict selftest scan_port.tchk 200000 windows.txt flops.txt scan_rows.txt
expect "scan data row without the list" FAIL $verdict selftest scan_good.tchk 200000 windows.txt flops.txt
expect "scan data row at a flop whose SCE is inverted" FAIL $verdict selftest scan_odd.tchk 200000 windows.txt flops.txt scan_rows.txt
expect "row with the limit of the D check" FAIL $verdict selftest scan_data_pin.tchk 200000 windows.txt flops.txt scan_rows.txt
expect "row whose limit the D check comes near" FAIL $verdict selftest scan_near.tchk 200000 windows.txt flops.txt scan_rows.txt
expect "hold row with a setup limit" FAIL $verdict selftest scan_kind.tchk 200000 windows.txt flops.txt scan_rows.txt
expect "scan data list without its end" FAIL $verdict selftest scan_good.tchk 200000 windows.txt flops.txt scan_rows_cut.txt
expect "missing scan data list" FAIL $verdict selftest scan_good.tchk 200000 windows.txt flops.txt missing.txt

if [ $failed -ne 0 ]; then
  echo "CHECK $check FAIL: the verdict or the trace took a doctored input wrongly"
  exit 1
fi
echo "CHECK $check PASS: $cases cases"
