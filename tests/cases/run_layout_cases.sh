#!/usr/bin/env bash
# Bad inputs for the density, fill, antenna and nets-in-place checks
# A case named *_good must pass. Every other case must make its check fail.
# Every case must print each of its "# Expect:" lines.
set -u
cd "$(dirname "$0")/../.."
out=build/checks/layout_cases
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2
lefs="$kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef ${PHY_VIEWS:-views/phy}/usb_ss_phy.lef"

# Run the check that a case belongs to
run_case() {
  local case=$1
  local name=$2
  case $name in
    density_*)
      python3 tests/cases/density_layout.py "$case" "$out/$name.gds" "$out/$name.boxes" || return 2
      python3 scripts/check_density.py "$out/$name.gds" --top case --jobs 2 \
        --boxes "$out/$name.boxes" --cut $(sed -n 's/^cut //p' "$case") ;;
    fill_*)
      python3 tests/cases/fill_layout.py "$case" "$out/$name.gds" || return 2
      python3 scripts/check_fill.py "$out/$name.gds" --top case --threads 2 --work "$out/$name" ;;
    antenna_*)
      rm -rf "$out/$name.kit"
      python3 tests/cases/antenna_layout.py "$case" "$out/$name.gds" "$out/$name.kit" || return 2
      local case_kit=$kit
      [ -d "$out/$name.kit" ] && case_kit=$out/$name.kit
      python3 scripts/check_antenna.py "$out/$name.gds" --top case --threads 2 --kit "$case_kit" \
        --work "$out/$name" ;;
    nets_in_place_*)
      NETS_LEF=$lefs NETS_DEF=$case openroad -no_init -no_splash -exit scripts/check_nets_in_place.tcl ;;
  esac
}

passed=0
failed=0
for case in tests/cases/density_*.case tests/cases/fill_*.case \
    tests/cases/antenna_*.case tests/cases/nets_in_place_*.def; do
  name=$(basename "${case%.*}")
  log=$out/$name.log
  echo "Case $name"
  run_case "$case" "$name" > "$log" 2>&1
  status=$?
  verdict=pass
  expected=$(sed -n 's/^# Expect: //p' "$case")
  if [[ $name == *_good ]]; then
    if [ $status -ne 0 ]; then
      echo "  the check failed on a good input"
      verdict=fail
    fi
  else
    if [ $status -eq 0 ]; then
      echo "  the check passed"
      verdict=fail
    fi
    if [ -z "$expected" ]; then
      echo "  no expected finding"
      verdict=fail
    fi
  fi
  while IFS= read -r finding; do
    [ -n "$finding" ] || continue
    if grep -qF -- "$finding" "$log"; then
      echo "  found: $finding"
    else
      echo "  missing: $finding"
      verdict=fail
    fi
  done <<< "$expected"
  if [ $verdict = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -5 "$log"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
