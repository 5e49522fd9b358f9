#!/bin/sh
# Bad constraints for the placement gate
set -u
cd "$(dirname "$0")/../.."
out=${BUILD_DIR:-build/flow}/cases
mkdir -p "$out"

# Each case must make the gate fail with the findings named in its
# "Expect:" lines (basic regular expressions), on the flow's placed database.
passed=0
failed=0
for case in tests/cases/gate_*.sdc; do
  name=$(basename "$case")
  echo "Case $name"
  FUNC_SDC=$case openroad -no_init -exit flow/checks.tcl > "$out/$name.log" 2>&1
  status=$?
  verdict=pass
  if [ $status -eq 0 ]; then
    echo "  the gate passed"
    verdict=fail
  fi
  expected=$(sed -n 's/^# Expect: //p' "$case")
  if [ -z "$expected" ]; then
    echo "  no Expect: line"
    verdict=fail
  fi
  while IFS= read -r finding; do
    [ -n "$finding" ] || continue
    if grep -q "^$finding" "$out/$name.log"; then
      echo "  found: $(grep -m1 "^$finding" "$out/$name.log")"
    else
      echo "  missing: $finding"
      verdict=fail
    fi
  done <<EXPECTED
$expected
EXPECTED
  if [ $verdict = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -5 "$out/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
