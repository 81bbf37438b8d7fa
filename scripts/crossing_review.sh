#!/usr/bin/env bash
# ============================================================================
# crossing_review.sh : reset sweeps across the AHB-Lite crossing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

CROSSING_BUILD=${CROSSING_BUILD:-build/crossing}
CROSSING_AHB_RTL=${CROSSING_AHB_RTL:-rtl/zrop_top_ahb.sv}
CROSSING_SLOW_HCLK=${CROSSING_SLOW_HCLK:-7.0}
CROSSING_JOBS=${CROSSING_JOBS:-4}
CROSSING_TIMEOUT=${CROSSING_TIMEOUT:-600}

fail() {
  echo "$1"
  echo "CROSSING REVIEW FAIL"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done
[ -f "$CROSSING_AHB_RTL" ] || fail "missing front end: $CROSSING_AHB_RTL"

rm -rf "$CROSSING_BUILD/logs"
rm -f "$CROSSING_BUILD/zrop_top_ahb_injectable.sv" "$CROSSING_BUILD/crossing.vvp" "$CROSSING_BUILD/build.log"
mkdir -p "$CROSSING_BUILD/logs"

# ----------------------------------------------------------------------------
# Injectable front end
# ----------------------------------------------------------------------------
# The testbench overwrites front end flops at an edge to model hresetn in
# its setup window, which always_ff and an enum-typed state forbid. The copy
# differs from the RTL in those two points only.
INJECTABLE=$CROSSING_BUILD/zrop_top_ahb_injectable.sv
sed -e 's/\balways_ff\b/always/' \
    -e 's/^\(\s*\)state_t\(\s\+\)state;/\1logic [1:0] state;/' \
    "$CROSSING_AHB_RTL" > "$INJECTABLE"
if grep -q 'always_ff' "$INJECTABLE" || ! grep -q '^\s*logic \[1:0\] state;' "$INJECTABLE"; then
  fail "cannot make an injectable copy of $CROSSING_AHB_RTL"
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
SOURCES=(
  rtl/zrop_pkg.sv
  rtl/zrop_sync.sv
  rtl/zrop_clock_gate.sv
  rtl/zrop_sync_reset.sv
  rtl/zrop_top_reset.sv
  "$INJECTABLE"
  rtl/zrop_top_crossing.sv
  rtl/zrop_top_registers.sv
  rtl/zrop_top_plane_buffer.sv
  rtl/zrop_regfile_64x64.sv
  models/fakeregfile_64x64.v
  tb/icg_model.v
  tb/crossing/zrop_crossing_tb.sv
)
BENCH=$CROSSING_BUILD/crossing.vvp
iverilog -g2012 -o "$BENCH" -s zrop_crossing_tb "${SOURCES[@]}" > "$CROSSING_BUILD/build.log" 2>&1 \
  || { cat "$CROSSING_BUILD/build.log"; fail "build failed"; }

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------
# The slowest ratio that interface 2.3 allows runs with the req and blocked
# paths at the SDC's bound of 1.0 ns, and in one run every crossing path.
SLOW=$CROSSING_SLOW_HCLK
CONFIGURATIONS=$(cat <<EOF
# name             sweep             clk  hclk   phase  req  blocked  ack  data  edges  step
fabric_25          fabric            1.0  2.5    0.00   0.0  0.0      0.0  0.0   1      0
setup_25           setup_window      1.0  2.5    0.00   0.0  0.0      0.0  0.0   1      0
skew_25            master_skew       1.0  2.5    0.00   0.0  0.0      0.0  0.0   1      0
address_25         address_in_reset  1.0  2.5    0.00   0.0  0.0      0.0  0.0   1      0
core_25            core              1.0  2.5    0.00   0.0  0.0      0.0  0.0   1      0
fabric_25p         fabric            1.0  2.5    0.37   0.0  0.0      0.0  0.0   1      0
setup_25p          setup_window      1.0  2.5    0.37   0.0  0.0      0.0  0.0   1      0
skew_25p           master_skew       1.0  2.5    0.37   0.0  0.0      0.0  0.0   1      0
address_25p        address_in_reset  1.0  2.5    0.37   0.0  0.0      0.0  0.0   1      0
core_25p           core              1.0  2.5    0.37   0.0  0.0      0.0  0.0   1      0
core_25p_long      core              1.0  2.5    0.61   0.0  0.0      0.0  0.0   3      0
fabric_30          fabric            3.0  2.5    0.70   0.0  0.0      0.0  0.0   1      0
setup_30           setup_window      3.0  2.5    0.70   0.0  0.0      0.0  0.0   1      0
skew_30            master_skew       3.0  2.5    0.70   0.0  0.0      0.0  0.0   1      0
address_30         address_in_reset  3.0  2.5    0.70   0.0  0.0      0.0  0.0   1      0
core_30            core              3.0  2.5    0.70   0.0  0.0      0.0  0.0   1      0
fabric_08          fabric            1.0  0.8    0.35   0.0  0.0      0.0  0.0   1      0
setup_08           setup_window      1.0  0.8    0.35   0.0  0.0      0.0  0.0   1      0
skew_08            master_skew       1.0  0.8    0.35   0.0  0.0      0.0  0.0   1      0
address_08         address_in_reset  1.0  0.8    0.35   0.0  0.0      0.0  0.0   1      0
core_08            core              1.0  0.8    0.35   0.0  0.0      0.0  0.0   1      0
fabric_slow        fabric            1.0  $SLOW  0.30   1.0  1.0      0.0  0.0   1      0
setup_slow         setup_window      1.0  $SLOW  0.30   1.0  1.0      0.0  0.0   1      0
skew_slow          master_skew       1.0  $SLOW  0.30   1.0  1.0      0.0  0.0   1      0
address_slow       address_in_reset  1.0  $SLOW  0.30   1.0  1.0      0.0  0.0   1      0
core_slow          core              1.0  $SLOW  0.00   1.0  1.0      0.0  0.0   1      0.125
core_slow_p        core              1.0  $SLOW  0.55   1.0  1.0      0.0  0.0   1      0.125
core_slow_all      core              1.0  $SLOW  0.00   1.0  1.0      1.0  1.0   1      0.125
EOF
)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
run() {
  local name=$1 sweep=$2 clk=$3 hclk=$4 phase=$5 req=$6 blocked=$7 ack=$8 data=$9 edges=${10} step=${11}
  local log=$CROSSING_BUILD/logs/$name.log
  timeout "$CROSSING_TIMEOUT" vvp -n "$BENCH" +sweep="$sweep" +clk_ns="$clk" +hclk_ns="$hclk" \
    +hclk_phase_ns="$phase" +req_delay_ns="$req" +blocked_delay_ns="$blocked" +ack_delay_ns="$ack" \
    +data_delay_ns="$data" +core_reset_edges="$edges" +core_step_ns="$step" > "$log" 2>&1
  echo $? > "$CROSSING_BUILD/logs/$name.rc"
}

names=()
while read -r name fields; do
  [[ -z $name || $name == \#* ]] && continue
  names+=("$name")
  while (( $(jobs -rp | wc -l) >= CROSSING_JOBS )); do
    wait -n
  done
  run "$name" $fields &
done <<< "$CONFIGURATIONS"
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# A run passes only with exit status 0, a result line, at least one case,
# no failure and no error message from the simulator.
status=0
for name in "${names[@]}"; do
  log=$CROSSING_BUILD/logs/$name.log
  rc=$(cat "$CROSSING_BUILD/logs/$name.rc" 2>/dev/null || echo none)
  result=$(grep -m1 '^CROSSING RESULT' "$log" 2>/dev/null | sed 's/^CROSSING RESULT //')
  cases=$(sed -n 's/.* cases \([0-9]*\) failures \([0-9]*\)$/\1/p' <<< "$result")
  failures=$(sed -n 's/.* cases \([0-9]*\) failures \([0-9]*\)$/\2/p' <<< "$result")
  simulator_errors=$(grep -v -e '^FAIL ' -e '^CROSSING RESULT' "$log" 2>/dev/null | grep -ci 'error')
  if [[ $rc == 0 && -n $cases && $cases -gt 0 && $failures == 0 && $simulator_errors == 0 ]]; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  if [[ -n $result && $simulator_errors != 0 ]]; then
    printf '%-4s  %-14s  %s, simulator errors in %s\n' "$verdict" "$name" "$result" "$log"
  elif [[ -n $result ]]; then
    printf '%-4s  %-14s  %s\n' "$verdict" "$name" "$result"
  else
    printf '%-4s  %-14s  no result (exit %s), see %s\n' "$verdict" "$name" "$rc" "$log"
  fi
done

if (( status == 0 )); then
  echo "CROSSING REVIEW PASS"
else
  echo "First failures:"
  grep -m3 '^FAIL' "$CROSSING_BUILD"/logs/*.log
  echo "CROSSING REVIEW FAIL"
fi
exit $status
