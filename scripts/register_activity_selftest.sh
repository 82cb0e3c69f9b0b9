#!/usr/bin/env bash
# ==============================================================================
# register_activity_selftest.sh : load shares on a hand-made trace
# ==============================================================================

set -u
work=${SELFTEST_DIR:-build/selftest/register_activity}
rm -rf "$work" && mkdir -p "$work"

# two bits on clk, one bit behind a clock gate, one slice bit
cat > "$work/top.v" <<'VERILOG'
module top (clk, d);
  input clk;
  input d;
  ICGx1_ASAP7_75t_R \u_b.u_gate  (
    .GCLK(gated),
    .CLK(clk),
    .ENA(d),
    .SE(d)
  );
  DFFHQNx1_ASAP7_75t_R \u_a.count_q[0]$_DFF_P_  (
    .QN(q0),
    .CLK(clk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \u_a.count_q[1]$_DFF_P_  (
    .QN(q1),
    .CLK(clk),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \u_b.hold_q$_DFFE_PP_  (
    .QN(q2),
    .CLK(gated),
    .D(d)
  );
endmodule
VERILOG
cat > "$work/slice.v" <<'VERILOG'
module slice (clk, d);
  input clk;
  input d;
  DFFHQNx1_ASAP7_75t_R \u_c.data_q[0]$_DFF_P_  (
    .QN(q0),
    .CLK(clk),
    .D(d)
  );
endmodule
VERILOG

# clk rises at 10, 30, ... 150; ready at the edge of 30, so the window
# holds the six edges 50 to 150. count_q changes at 50, 70 and 90,
# hold_q never, data_q at 10 (before the window) and at 130.
{
    printf '$timescale 1ps $end\n$scope module tb $end\n$scope module dut $end\n'
    printf '$var wire 1 c clk $end\n$var wire 1 r ready $end\n'
    printf '$scope module u_a $end\n$var reg 2 a count_q [1:0] $end\n$upscope $end\n'
    printf '$scope module u_b $end\n$var reg 1 b hold_q $end\n$upscope $end\n'
    printf '$scope module u_slice0 $end\n$scope module u_c $end\n$var reg 1 s data_q $end\n$upscope $end\n$upscope $end\n'
    printf '$upscope $end\n$upscope $end\n$enddefinitions $end\n'
    printf '#0\n0c\n0r\nb00 a\n0b\n0s\n'
    for time in $(seq 10 10 160); do
        printf '#%d\n' "$time"
        if [ $(( time % 20 )) -eq 10 ]; then printf '1c\n'; else printf '0c\n'; fi
        case $time in
            10)  printf '1s\n' ;;
            30)  printf '1r\n' ;;
            50)  printf 'b01 a\n' ;;
            70)  printf 'b10 a\n' ;;
            90)  printf 'b11 a\n' ;;
            130) printf '0s\n' ;;
        esac
    done
} > "$work/trace.vcd"

run() {
    "${ACTIVITY_PYTHON:-python3}" scripts/register_activity.py "$1" "$2" "$work/slice.v" --scope tb.dut \
        --slice-instance u_slice0 --ready ready > "$3" 2>&1
}

status=0
expect() {
    if ! grep -Eq "$1" "$work/good.log"; then
        echo "register_activity_selftest: FAIL expected '$1' in good.log"
        status=1
    fi
}
if ! run "$work/trace.vcd" "$work/top.v" "$work/good.log"; then
    echo "register_activity_selftest: FAIL the hand-made trace did not run"; cat "$work/good.log"; exit 1
fi
expect '^window +clk: 6 cycles, edges 50 to 150'
expect '^spine +u_a\.count_q +clk +2 +2 +50\.00 '
expect '^spine +u_b\.hold_q +clk +1 +1 +0\.00 '
expect '^slice +u_c\.data_q +clk +1 +1 +16\.67 '

# bad inputs: a flip-flop missing from the trace, a flip-flop line that
# cannot be read, and no trace at all
sed 's/hold_q/held_q/' "$work/top.v" > "$work/renamed.v"
sed 's/\(count_q\[1\]\$_DFF_P_ *\)(/\1[/' "$work/top.v" > "$work/garbled.v"
for bad in "renamed.v trace.vcd" "garbled.v trace.vcd" "top.v missing.vcd"; do
    set -- $bad
    if run "$work/$2" "$work/$1" "$work/bad.log"; then
        echo "register_activity_selftest: FAIL the script passed on $1 with $2"
        status=1
    elif ! grep -q '^register_activity: FAIL' "$work/bad.log"; then
        echo "register_activity_selftest: FAIL no FAIL line for $1 with $2"
        status=1
    else
        echo "register_activity_selftest: $1 with $2: $(grep '^register_activity: FAIL' "$work/bad.log" | sed "s|$work/||g" | cut -c 1-100)"
    fi
done
[ $status -eq 0 ] && echo "register_activity_selftest: the shares matched the hand-made trace, and every bad input failed"
exit $status
