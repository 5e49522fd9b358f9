#!/usr/bin/env bash
# Bad inputs for the project's own checks
# A case named *_good must pass. Every other case must make its check fail
# and print each line of its expect file or its "# Expect:" lines. A netlist
# case's lines must not appear on the unmodified netlist.
set -u
cd "$(dirname "$0")/../.."
out=build/checks/cases
netlist=${FOURSTATE_NETLIST:-build/flow/1_synth.v}
mkdir -p "$out"

# Run the check that a case belongs to, output to the case's log
run_case() {
  local case=$1
  local name=$2
  case $name in
    current_density_*)
      python3 scripts/check_current_density.py "$case" --layout tests/cases/current_density_layout.def ;;
    figures_*)
      python3 scripts/check_figures.py "$case"/*.log ;;
    clocks_*)
      CLOCKS_IDEAL=${CLOCKS_IDEAL:-1} CLOCKS_MODES=func CLOCKS_SDC_DIR=$case \
        openroad -no_init -no_splash -exit scripts/report_clocks.tcl ;;
    fourstate_*)
      sed -f "$case" "$netlist" > "$out/$name.v"
      if cmp -s "$netlist" "$out/$name.v"; then
        echo "the sed script changed nothing in $netlist"
        return 0
      fi
      FOURSTATE_BUILD=$out/$name scripts/sim_fourstate.sh "$out/$name.v" ;;
  esac
}

# Simulate the unmodified netlist once, for comparison
echo "Netlist $netlist"
FOURSTATE_BUILD=$out/fourstate_control scripts/sim_fourstate.sh "$netlist" > "$out/fourstate_control.log" 2>&1
tail -1 "$out/fourstate_control.log"

passed=0
failed=0
for case in tests/cases/current_density_*/ tests/cases/figures_*/ tests/cases/clocks_*/ \
            tests/cases/fourstate_*.sed; do
  case=${case%/}
  name=$(basename "$case" .sed)
  log=$out/$name.log
  echo "Case $name"
  run_case "$case" "$name" > "$log" 2>&1
  status=$?
  verdict=pass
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
    if [ -d "$case" ]; then
      expected=$(cat "$case"/expect 2>/dev/null; sed -n 's/^# Expect: //p' "$case"/* 2>/dev/null)
    else
      expected=$(sed -n 's/^# Expect: //p' "$case")
    fi
    if [ -z "$expected" ]; then
      echo "  no expected finding"
      verdict=fail
    fi
    while IFS= read -r finding; do
      [ -n "$finding" ] || continue
      if ! grep -qF -- "$finding" "$log"; then
        echo "  missing: $finding"
        verdict=fail
      elif [[ $name == fourstate_* ]] && grep -qF -- "$finding" "$out/fourstate_control.log"; then
        echo "  also on the unmodified netlist: $finding"
        verdict=fail
      else
        echo "  found: $finding"
      fi
    done <<< "$expected"
  fi
  if [ $verdict = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -5 "$log"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
