#!/usr/bin/env bash
# PHY model unit testbench in Icarus and Verilator
#   run.sh [package]    run with a lane package, tb/usb_ss_phy_lanes.sv unless PHY_LANES names another
#   run.sh --bad-cases  run with broken copies of the lane package; each must fail its own check
# PHY_SEED sets the Verilator seed (default 1). Verilator starts unset variables at random.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/phy_unit
mkdir -p "$build"

mode=normal
lanes=${PHY_LANES:-$root/tb/usb_ss_phy_lanes.sv}
if [ "${1:-}" = "--bad-cases" ]; then
  mode=bad
elif [ -n "${1:-}" ]; then
  lanes=$1
fi
if [ ! -f "$lanes" ]; then
  echo "FAIL phy: lane package $lanes not found"
  exit 1
fi
lanes=$(realpath "$lanes")
seed=${PHY_SEED:-1}

model=$root/views/phy/usb_ss_phy_model.sv
bench=$here/phy_tb.sv

# Check the tools
for tool in iverilog vvp verilator timeout realpath; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL phy: $tool not found"
    exit 1
  fi
done

# Build and run one simulator with one package; prints the closing line
simulate() {
  local simulator=$1 package=$2
  local name
  name=$(basename "$package" .sv)
  local out=$build/$simulator/$name
  rm -rf "$out"
  mkdir -p "$out"

  echo "$simulator: build with $package"
  if [ "$simulator" = icarus ]; then
    if ! iverilog -g2012 -o "$out/phy_tb.vvp" "$package" "$model" "$bench" > "$out/build.log" 2>&1; then
      tail -5 "$out/build.log"
      echo "FAIL phy_tb: icarus build failed, see $out/build.log"
      return 1
    fi
    echo "$simulator: run"
    timeout 120 vvp -n "$out/phy_tb.vvp" > "$out/run.log" 2>&1 || true
  else
    if ! verilator --binary --timing --x-initial unique -j 2 --build-jobs 2 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --top-module phy_tb --Mdir "$out/obj" -o phy_tb \
        "$package" "$model" "$bench" > "$out/build.log" 2>&1; then
      tail -5 "$out/build.log"
      echo "FAIL phy_tb: verilator build failed, see $out/build.log"
      return 1
    fi
    echo "$simulator: run with seed $seed, unset variables random"
    timeout 120 "$out/obj/phy_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 \
      > "$out/run.log" 2>&1 || true
  fi

  grep -E "^FAIL (lane|phy_status)" "$out/run.log" | head -6 || true
  local closing
  closing=$(grep -E "^(PASS|FAIL) phy_tb" "$out/run.log" | tail -1 || true)
  if [ -z "$closing" ]; then
    tail -5 "$out/run.log"
    echo "FAIL phy_tb: $simulator run ended without a closing line, see $out/run.log"
    return 1
  fi
  echo "$closing"
  [[ $closing == PASS* ]]
}

# Normal run: both simulators must pass
if [ "$mode" = normal ]; then
  failed=0
  for simulator in icarus verilator; do
    if ! simulate "$simulator" "$lanes"; then
      failed=$((failed + 1))
    fi
  done
  if [ "$failed" -ne 0 ]; then
    echo "FAIL phy: $failed of 2 simulators failed with $lanes"
    exit 1
  fi
  echo "PASS phy: Icarus and Verilator with $lanes"
  exit 0
fi

# Write a broken copy of the package; sed must change it
cases=$build/cases
mkdir -p "$cases"
make_case() {
  local name=$1 expression=$2
  sed "$expression" "$lanes" > "$cases/phy_lanes_$name.sv"
  if cmp -s "$lanes" "$cases/phy_lanes_$name.sv"; then
    echo "FAIL phy: could not write case $name from $lanes"
    exit 1
  fi
}
make_case present "s/\(far_present *\[5\] = '{\([^,]*, \)\{2\}\)[^,}]*/\11'b1/"
make_case lfps "s/\(far_tx_lfps *\[5\] = '{\([^,]*, \)\{3\}\)[^,}]*/\12'd2/"
make_case unknown "s/\(far_tx_lfps *\[5\] = '{\([^,]*, \)\{1\}\)[^,}]*/\12'bxx/"
make_case lock "s/lock_cycles = [0-9]*/lock_cycles = 2000/"

# Each case must fail with its own check counted. Verilator has no X, so
# the unknown case runs in Icarus only.
caught=0
missed=0
while read -r name check simulators; do
  for simulator in $simulators; do
    echo "case $name ($simulator), expect the $check check to fail"
    output=$(simulate "$simulator" "$cases/phy_lanes_$name.sv" || true)
    echo "$output" | sed 's/^/  /'
    closing=$(echo "$output" | grep -E "^FAIL phy_tb: startup" || true)
    count=$(echo "$closing" | grep -oE "$check [0-9]+" | grep -oE "[0-9]+$" || true)
    if [ -n "$count" ] && [ "$count" -gt 0 ]; then
      echo "case $name ($simulator): failed as it must"
      caught=$((caught + 1))
    else
      echo "case $name ($simulator): NOT caught"
      missed=$((missed + 1))
    fi
  done
done <<'EOF'
present rx_status icarus verilator
lfps rx_lfps icarus verilator
unknown unknown icarus
lock startup icarus verilator
EOF

if [ "$missed" -ne 0 ]; then
  echo "FAIL phy: $caught bad cases caught, $missed missed"
  exit 1
fi
echo "PASS phy: $caught bad cases caught, 0 missed"
