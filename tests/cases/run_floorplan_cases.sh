#!/bin/sh
# Bad inputs for the floorplan check
set -u
cd "$(dirname "$0")/../.."
out=${BUILD_DIR:-build/flow}/cases
mkdir -p "$out"
check="openroad -no_init -exit scripts/check_floorplan.tcl"

echo "Checking the placed database"
$check > "$out/good.log" 2>&1
grep -E '^(PASS|FAIL|SKIP) ' "$out/good.log"
if ! grep -q '^Floorplan check:' "$out/good.log"; then
  tail -5 "$out/good.log"
  echo "The check did not finish on the placed database"
  exit 1
fi

# Each case must make the check fail with the findings named in its
# "Expect:" lines, and none of those findings may appear on the flow's own
# placed database, so that each one is caused by the bad input.
passed=0
failed=0
for case in tests/cases/floorplan_*; do
  name=$(basename "$case")
  echo "Case $name"
  case $case in
    *.def) CHECK_DEF=$case $check > "$out/$name.log" 2>&1 ;;
    *.tcl) CHECK_SETTINGS=$case $check > "$out/$name.log" 2>&1 ;;
  esac
  status=$?
  verdict=pass
  if [ $status -eq 0 ]; then
    echo "  the check passed"
    verdict=fail
  fi
  expected=$(sed -n 's/^# Expect: //p' "$case")
  if [ -z "$expected" ]; then
    echo "  no Expect: line"
    verdict=fail
  fi
  while IFS= read -r finding; do
    [ -n "$finding" ] || continue
    if ! grep -q "^$finding" "$out/$name.log"; then
      echo "  missing: $finding"
      verdict=fail
    elif grep -q "^$finding" "$out/good.log"; then
      echo "  also on the good database: $finding"
      verdict=fail
    else
      echo "  found: $finding"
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
