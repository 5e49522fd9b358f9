#!/usr/bin/env bash
# Upstream path unit tests
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_upstream/sim}
tests="credits_idle round_robin max_payload credit_rule no_region resend ack_release port_reset hub_deferred flush packet_reset flags overrun stress"

mkdir -p "$build"

# Build
echo "[upstream] building in $build"
verilator --binary --timing -j 2 --threads 1 \
  -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME -Wno-VARHIDDEN \
  --top-module upstream_tb -Mdir "$build/obj" \
  "$root/rtl/sshub_pkg.sv" "$root/rtl/sshub_clkgate.sv" "$root/tb/models/kit_cells.sv" \
  "$root/rtl/sshub_upbuf.sv" "$root/rtl/sshub_merge.sv" \
  "$here/upstream_mem.sv" "$here/upstream_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "[upstream] build failed"
  exit 1
}

# Run every test
echo "[upstream] running"
"$build/obj/Vupstream_tb" +seed=1 | tee "$build/run.log"
last=$(grep -E '^\[upstream\] [0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1 || true)
if [ -z "$last" ]; then
  echo "[upstream] no result line: the run did not finish"
  exit 1
fi
failed=$(echo "$last" | sed -E 's/.* ([0-9]+) failed$/\1/')
passed=$(echo "$last" | sed -E 's/.*\] ([0-9]+) passed.*/\1/')
count=$(echo $tests | wc -w)
if [ "$failed" != "0" ] || [ "$passed" != "$count" ]; then
  echo "[upstream] expected $count passed and 0 failed"
  exit 1
fi

# Show that each test can fail
# With --show-fail every test runs again with one expectation broken on
# purpose (+break), and each of those runs must report a failure.
if [ "${1:-}" = "--show-fail" ]; then
  caught=0
  for name in $tests; do
    "$build/obj/Vupstream_tb" +seed=1 +only=$name +break=$name > "$build/break_$name.log" 2>&1 || true
    if grep -qE '^\[upstream\] 0 passed, 1 failed$' "$build/break_$name.log"; then
      echo "[upstream] $name with a broken expectation: fails as it must"
      grep -m 1 'ERROR' "$build/break_$name.log" | sed 's/^/[upstream]   /'
      caught=$((caught + 1))
    else
      echo "[upstream] $name with a broken expectation: did NOT fail"
    fi
  done
  echo "[upstream] $caught of $count broken expectations caught"
  if [ "$caught" != "$count" ]; then
    exit 1
  fi
fi
