#!/bin/bash
# Router and downstream payload buffer unit run
# Usage: run.sh [--selftest] [plusargs...]
#   --selftest  also runs each test with its key expectation inverted and
#               checks that exactly that test fails
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_route
bin=$build/obj/route_tb
mkdir -p "$build"
cd "$root" || exit 1

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  shift
fi

echo "building route_tb"
if ! verilator --binary --timing -j 2 --threads 1 -O2 \
    -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" --top-module route_tb -o route_tb \
    rtl/sshub_pkg.sv rtl/sshub_route_elastic.sv rtl/sshub_route.sv rtl/sshub_dnbuf.sv \
    tests/unit/route/route_mem.sv tests/unit/route/route_tb.sv > "$build/build.log" 2>&1; then
  tail -40 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "running route_tb"
"$bin" +verilator+quiet "$@" 2>&1 | grep -v '^- ' | tee "$build/run.log"
closing=$(tail -1 "$build/run.log")
case "$closing" in
  *" passed, 0 failed") status=0 ;;
  *) status=1 ;;
esac

if [ $selftest -eq 1 ]; then
  total=$(grep -c '^\[[0-9]*\] test ' "$build/run.log")
  while IFS= read -r name; do
    echo "selftest: breaking '$name'"
    "$bin" +verilator+quiet "+break=$name" "$@" 2>&1 | grep -v '^- ' > "$build/selftest.log"
    if grep -q "FAIL $name (" "$build/selftest.log" \
        && [ "$(tail -1 "$build/selftest.log")" = "$((total - 1)) passed, 1 failed" ]; then
      grep "key:" "$build/selftest.log" | head -1
    else
      echo "selftest: '$name' did not fail alone"
      status=1
    fi
  done < <(sed -n 's/^\[[0-9]*\] test //p' "$build/run.log")
  echo "$closing"
fi

exit $status
