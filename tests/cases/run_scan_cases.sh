#!/usr/bin/env bash
# Bad inputs for the scan shift simulation
# Each case edits the chained netlist and must make the simulation fail with
# the lines of its "# Expect:" comments, none of which may appear on the
# unmodified netlist. A case names flops by their place on a chain, and
# scan_case.py resolves those names from the chain reports of the layout.
# The netlist needs the chains, so this runs after layout and not in CI.
set -u
cd "$(dirname "$0")/../.."
out=build/checks/scan_cases
netlist=${SCAN_NETLIST:-build/flow/12_final.v}
chains=${SCAN_CHAINS:-build/flow/reports/chains.txt}
mkdir -p "$out"
rm -f "$out"/*.status "$out"/*.log

# Write each case's netlist, then shift through the unmodified netlist and
# every case side by side, each simulation on one core
declare -A wrote
for template in tests/cases/scan_*.sed.in; do
  name=$(basename "$template" .sed.in)
  wrote[$name]=yes
  if ! tests/cases/scan_case.py "$template" "$(dirname "$chains")" "$netlist" > "$out/$name.sed"; then
    wrote[$name]=no
    : > "$out/$name.sed"
  fi
  sed -f "$out/$name.sed" "$netlist" > "$out/$name.v"
done

echo "Netlist $netlist"
( SCAN_BUILD=$out/control scripts/sim_scan.sh "$netlist" "$chains" > "$out/control.log" 2>&1
  echo $? > "$out/control.status" ) &
for template in tests/cases/scan_*.sed.in; do
  name=$(basename "$template" .sed.in)
  if ! cmp -s "$netlist" "$out/$name.v"; then
    ( SCAN_BUILD=$out/$name scripts/sim_scan.sh "$out/$name.v" "$chains" > "$out/$name.log" 2>&1
      echo $? > "$out/$name.status" ) &
  fi
done
wait

tail -1 "$out/control.log"
if [ "$(cat "$out/control.status" 2>/dev/null)" != 0 ]; then
  echo "the unmodified netlist fails"
  exit 1
fi

passed=0
failed=0
for template in tests/cases/scan_*.sed.in; do
  name=$(basename "$template" .sed.in)
  case=$out/$name.sed
  log=$out/$name.log
  echo "Case $name"
  verdict=pass
  if [ "${wrote[$name]}" != yes ]; then
    echo "  the case could not be written for this layout"
    verdict=fail
  fi
  if cmp -s "$netlist" "$out/$name.v"; then
    echo "  the sed script changed nothing"
    verdict=fail
  elif [ "$(cat "$out/$name.status" 2>/dev/null)" = 0 ]; then
    echo "  the check passed"
    verdict=fail
  fi
  expected=$(sed -n 's/^# Expect: //p' "$case")
  if [ -z "$expected" ]; then
    echo "  no expected finding"
    verdict=fail
  fi
  while IFS= read -r finding; do
    [ -n "$finding" ] || continue
    if ! grep -qF -- "$finding" "$log" 2>/dev/null; then
      echo "  missing: $finding"
      verdict=fail
    elif grep -qF -- "$finding" "$out/control.log"; then
      echo "  also on the unmodified netlist: $finding"
      verdict=fail
    else
      echo "  found: $finding"
    fi
  done <<< "$expected"
  if [ $verdict = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -5 "$log" 2>/dev/null
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
