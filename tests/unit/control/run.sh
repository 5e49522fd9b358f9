#!/usr/bin/env bash
# Control unit testbenches
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"

# With --inject, also run each test with its fault injected; it must fail.
# Release 1.3 runs its patched RTL and benches with --rtl and --tb, and keeps
# their builds apart with --build. --bench runs one bench alone.
inject_mode=0
rtl=rtl
control=tests/unit/control
build=$root/build/unit_control
only=""
while [ $# -gt 0 ]; do
  case $1 in
    --inject)
      inject_mode=1
      shift
      ;;
    --rtl|--tb|--build|--bench)
      if [ $# -lt 2 ]; then
        echo "FAIL $1 needs a value"
        exit 2
      fi
      case $1 in
        --rtl) rtl=$2 ;;
        --tb) control=$2 ;;
        --build) build=$2 ;;
        --bench) only=$2 ;;
      esac
      shift 2
      ;;
    *)
      echo "FAIL unknown option $1"
      exit 2
      ;;
  esac
done

# Check the sources
if [ ! -f "$rtl/sshub_regs.sv" ]; then
  echo "FAIL no RTL at $rtl"
  exit 1
fi
if [ ! -f "$control/tb_control.sv" ]; then
  echo "FAIL no control benches at $control"
  exit 1
fi
if [ "$rtl" != rtl ] || [ "$control" != tests/unit/control ]; then
  echo "RTL from $rtl, benches from $control"
fi
mkdir -p "$build"

# Every flop starts at 1, so that the first reset is an edge for all of
# them, the clock-gated ones included.
run_flags="+verilator+rand+reset+1 +verilator+seed+7"

common="$rtl/sshub_pkg.sv $rtl/sshub_sync.sv $rtl/sshub_clkgate.sv tb/models/kit_cells.sv"
control_src="$common $rtl/sshub_rstsync.sv $rtl/sshub_rstctl.sv
  $rtl/sshub_spi_frame.sv $rtl/sshub_spi_bridge.sv $rtl/sshub_spi.sv
  $rtl/sshub_regs.sv $rtl/sshub_evcnt_counter.sv $rtl/sshub_evcnt.sv
  $rtl/sshub_hubep_crc.sv $rtl/sshub_hubep.sv
  $control/tb_mailbox_mem.sv $control/tb_control.sv"
hubep_src="$rtl/sshub_pkg.sv $rtl/sshub_hubep_crc.sv $rtl/sshub_hubep.sv
  $control/tb_mailbox_mem.sv $control/tb_hubep.sv"
evcnt_src="$common $rtl/sshub_evcnt_counter.sv $rtl/sshub_evcnt.sv $control/tb_evcnt.sv"

# Collapse the lists onto one line each
control_src=$(echo $control_src)
hubep_src=$(echo $hubep_src)
evcnt_src=$(echo $evcnt_src)

# Take the control tests from the bench, since the releases differ
control_tests=$(grep -oE 'selected\("[a-z0-9_]+"\)' "$control/tb_control.sv" | sed -E 's/selected\("(.*)"\)/\1/')
control_tests=$(echo $control_tests)
if [ -z "$control_tests" ]; then
  echo "FAIL no tests found in $control/tb_control.sv"
  exit 1
fi
hubep_tests="crc_sweep withdraw response_timing stress"
evcnt_tests="counting gating"

passed=0
failed=0

# Build one bench with two build jobs
build_bench() {
  local name=$1 top=$2 sources=$3 params=${4:-}
  echo "build $name"
  if ! verilator --binary --timing --assert --x-initial unique -j 2 \
      -Wno-fatal -Wno-lint -Wno-style $params \
      --top-module "$top" -Mdir "$build/obj_$name" $sources \
      > "$build/build_$name.log" 2>&1; then
    echo "FAIL build $name, see $build/build_$name.log"
    return 1
  fi
}

# Run one bench and add its closing line to the totals
run_bench() {
  local name=$1 top=$2 extra=${3:-}
  local log=$build/run_$name${extra:+_${extra#+inject=}}.log
  timeout 600 "$build/obj_$name/V$top" $run_flags $extra > "$log" 2>&1
  local line
  line=$(grep -E "^$top: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ -z "$line" ]; then
    echo "no result line from $name $extra, see $log"
    return 1
  fi
  echo "$line"
}

count_line() {
  local line=$1
  local p f
  p=$(echo "$line" | sed -E 's/.* ([0-9]+) passed.*/\1/')
  f=$(echo "$line" | sed -E 's/.* ([0-9]+) failed.*/\1/')
  passed=$((passed + p))
  failed=$((failed + f))
}

benches="control:tb_control:$control_src:
hubep:tb_hubep:$hubep_src:
evcnt4:tb_evcnt:$evcnt_src:-GEVENT_COUNTERS=4
evcnt8:tb_evcnt:$evcnt_src:-GEVENT_COUNTERS=8
evcnt12:tb_evcnt:$evcnt_src:-GEVENT_COUNTERS=12"

# Keep the chosen bench only
if [ -n "$only" ]; then
  benches=$(echo "$benches" | grep "^$only:")
  if [ -z "$benches" ]; then
    echo "FAIL no bench named $only"
    exit 2
  fi
fi

while IFS=: read -r name top sources params; do
  if ! build_bench "$name" "$top" "$sources" "$params"; then
    failed=$((failed + 1))
    continue
  fi
  echo "run $name"
  if line=$(run_bench "$name" "$top"); then
    grep -E "^(PASS|FAIL|  )" "$build/run_$name.log"
    count_line "$line"
  else
    echo "$line"
    failed=$((failed + 1))
  fi
done <<< "$benches"

echo "$passed passed, $failed failed"
result=0
if [ "$failed" -ne 0 ]; then
  result=1
fi

# Each test with its fault injected must fail
if [ "$inject_mode" -eq 1 ]; then
  caught=0
  missed=0
  for entry in "control:tb_control:$control_tests" "hubep:tb_hubep:$hubep_tests" \
               "evcnt8:tb_evcnt:$evcnt_tests"; do
    IFS=: read -r name top tests <<< "$entry"
    if [ -n "$only" ] && [ "$name" != "$only" ]; then
      continue
    fi
    for test in $tests; do
      line=$(run_bench "$name" "$top" "+inject=$test")
      if echo "$line" | grep -qE ": 0 passed, 1 failed$"; then
        echo "inject $name $test: failed as it must"
        caught=$((caught + 1))
      else
        echo "inject $name $test: NOT caught ($line)"
        missed=$((missed + 1))
      fi
    done
  done
  echo "inject: $caught passed, $missed failed"
  if [ "$missed" -ne 0 ]; then
    result=1
  fi
fi

exit $result
