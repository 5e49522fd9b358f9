#!/bin/sh
# Bad inputs for the scan chain check
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-build/flow}
out=$build/cases
mkdir -p "$out"
check="openroad -no_init -exit scripts/check_chains.tcl"

echo "Checking the stitched database"
$check > "$out/chains_good.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|Chain) ' "$out/chains_good.log"
if [ $status -ne 0 ] || ! grep -q '^Chain check: .*, 0 failed' "$out/chains_good.log"; then
  tail -5 "$out/chains_good.log"
  echo "The check does not pass on the stitched database"
  exit 1
fi

# A settings case overrides the flow's settings. A database case is a Tcl
# fragment that chains_edit.tcl applies to a copy of the stitched database.
# Each must make the check fail with the findings named in its "Expect:"
# lines, none of which may appear on the stitched database.
passed=0
failed=0
for case in tests/cases/chains_settings_*.tcl tests/cases/chains_*.edit; do
  name=$(basename "$case")
  name=${name%.*}
  log=$out/$name.log
  echo "Case $name"
  verdict=pass
  status=1
  : > "$log"
  case $case in
    *.tcl)
      CHECK_SETTINGS=$case $check > "$log" 2>&1
      status=$? ;;
    *.edit)
      if CHAINS_EDIT=$case CHAINS_OUTPUT=$out/$name.odb \
          openroad -no_init -exit tests/cases/chains_edit.tcl > "$out/$name.edit.log" 2>&1; then
        grep -E '^(Moved|Opened|Fed|Bypassed) ' "$out/$name.edit.log" | sed 's/^/  /'
        CHECK_DB=$out/$name.odb $check > "$log" 2>&1
        status=$?
      else
        tail -3 "$out/$name.edit.log"
        echo "  the case could not be written"
        verdict=fail
      fi ;;
  esac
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
    if ! grep -q "^$finding" "$log"; then
      echo "  missing: $finding"
      verdict=fail
    elif grep -q "^$finding" "$out/chains_good.log"; then
      echo "  also on the stitched database: $finding"
      verdict=fail
    else
      echo "  found: $(grep -m1 -A1 "^$finding" "$log" | tr -s ' ' | paste -sd ' ')"
    fi
  done <<EXPECTED
$expected
EXPECTED
  if [ $verdict = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -5 "$log"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
