#!/usr/bin/env bash
# Top-level testbench runs
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
source_rtl=${BENCH_RTL:-rtl}
source_tb=${BENCH_TB:-tb}
source_model=${BENCH_MODEL:-model}
jobs=${BENCH_JOBS:-1}
if [ "$jobs" -gt 4 ]; then
  jobs=4
fi
build_jobs=${BENCH_BUILD_JOBS:-2}
if [ "$build_jobs" -gt 4 ]; then
  build_jobs=4
fi

runs=(workload latency credits retry overcurrent port_reset spi mbist tap enum deferred resets)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Design, models and bench in compile order
rtl=("$source_rtl/sshub_pkg.sv")
for file in "$source_rtl"/*.sv; do
  case "$(basename "$file")" in
    sshub_pkg.sv|usb_ss_phy.sv) ;;
    *) rtl+=("$file") ;;
  esac
done
models=(views/phy/usb_ss_phy_model.sv "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v")
for file in "$source_tb"/models/*.sv "$source_tb"/models/*.v; do
  if [ -f "$file" ]; then
    models+=("$file")
  fi
done
bench=("$source_tb"/usb_ss_phy_lanes.sv "$source_tb"/sram_fault.sv "$source_model"/sshub_model.sv
       "$source_tb"/sshub_tb_pkg.sv "$source_tb"/sshub_tb_runs.sv "$source_tb"/spi_master.sv
       "$source_tb"/jtag_driver.sv "$source_tb"/sshub_tb.sv)

# Build once. The kit's pad models declare their pad inout, which Verilator reports as an
# assignment to the top's inputs, so that error is turned off.
mkdir -p "$build"
echo "bench: building with Verilator"
if ! verilator --binary --timing -j "$build_jobs" --top-module sshub_tb --timescale 1ns/1ps \
     --x-initial unique --x-assign unique \
     -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
     -Wno-SPECIFYIGN -Wno-ASSIGNIN -Mdir "$build/obj" -o sshub_tb \
     "${bench[@]:0:2}" "${rtl[@]}" "${models[@]}" "${bench[@]:2}" > "$build/build.log" 2>&1; then
  grep -m 5 "%Error" "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run one case and print its verdict
run_one() {
  local name=$1
  local log=$BENCH_OUT/run.$name.log
  local start end seconds verdict
  start=$(date +%s%N)
  "$BENCH_OUT/obj/sshub_tb" +verilator+seed+1 "+test=$name" +period_ns=8 > "$log" 2>&1
  end=$(date +%s%N)
  seconds=$(awk "BEGIN { printf \"%.1f\", ($end - $start) / 1e9 }")
  verdict=$(grep -v -E '^- (Verilator|S i m|.*: Verilog )' "$log" | grep -v '^FIGURE ' | \
            sed '/^\s*$/d' | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    printf 'PASS %-12s %6s s\n' "$name" "$seconds"
  else
    printf 'FAIL %-12s %6s s  %s\n' "$name" "$seconds" \
           "$(grep -m 1 -E 'ERROR|BENCH FAIL|%Error' "$log")"
  fi
  grep '^FIGURE ' "$log" | sed 's/^/     /'
}
export -f run_one
export BENCH_OUT=$build

echo "bench: running ${#runs[@]} cases, $jobs at a time"
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one {}' | tee "$build/summary.txt"
passed=$(grep -c '^PASS' "$build/summary.txt")
failed=$((${#runs[@]} - passed))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
