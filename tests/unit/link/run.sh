#!/usr/bin/env bash
# Link unit testbench: build with Verilator and run
#   run.sh          run every test
#   run.sh break    run each test once with its expectation broken; each must fail
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit_link/sim
mkdir -p "$build"

echo "Building link_tb"
verilator --binary --timing -j 2 --build-jobs 2 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module link_tb --Mdir "$build" -o link_tb \
  "$root/rtl/sshub_pkg.sv" \
  "$root/rtl/sshub_clkgate.sv" \
  "$root/tb/models/kit_cells.sv" \
  "$root/rtl/sshub_link_crc.sv" \
  "$root/rtl/sshub_link_scramble.sv" \
  "$root/rtl/sshub_link_rx.sv" \
  "$root/rtl/sshub_link_tx.sv" \
  "$root/rtl/sshub_link_lcmd.sv" \
  "$root/rtl/sshub_link_ltssm.sv" \
  "$root/rtl/sshub_link.sv" \
  "$here/link_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

if [ "${1:-}" != "break" ]; then
  echo "Running link_tb"
  "$build/link_tb" +verilator+quiet > "$build/run.log" 2>&1 || true
  grep -v "Verilog \$finish" "$build/run.log"
  tail -1 "$build/run.log" | grep -q "Verilog \$finish" || echo "0 passed, 1 failed"
  grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
  exit $?
fi

# Each test must fail when its own expectation is broken
caught=0
missed=0
for id in $(seq 1 17); do
  "$build/link_tb" +verilator+quiet +break="$id" > "$build/break_$id.log" 2>&1 || true
  if grep -q "^FAIL $id " "$build/break_$id.log"; then
    echo "break $id: test failed as it should"
    caught=$((caught + 1))
  else
    echo "break $id: test still passed"
    missed=$((missed + 1))
  fi
done
echo "$caught breaks caught, $missed missed"
[ "$missed" -eq 0 ]
