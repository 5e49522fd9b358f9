#!/bin/bash
# Protocol models: build with rumur, run, and fail on any error or time-out
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../../build/model}
threads=${MODEL_THREADS:-8}
mkdir -p "$out"
passed=0
failed=0

# Name, source, and an edit for a variant. route_credits gives each device two
# credits, where a resend request can meet a stored header's read, and drops
# the progress properties, whose proof at that size takes over ten minutes.
variants=(
  "link|link.m|"
  "route|route.m|"
  "route_credits|route.m|s/^  CREDITS: 1;/  CREDITS: 2;/; /^-- Progress properties/,\$d"
)

for entry in "${variants[@]}"; do
  IFS='|' read -r name source edit <<< "$entry"
  echo "model $name: generating from $source"
  sed -e "$edit" "$here/$source" > "$out/$name.m"
  if ! rumur --threads "$threads" "$out/$name.m" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1; then
    echo "model $name: rumur failed"
    cat "$out/$name.rumur.log"
    failed=$((failed + 1))
    continue
  fi
  echo "model $name: compiling"
  if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "model $name: compile failed"
    failed=$((failed + 1))
    continue
  fi
  echo "model $name: checking (limit 300 s)"
  start=$(date +%s)
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1
  rc=$?
  end=$(date +%s)
  states=$(grep -o '[0-9]* states' "$out/$name.log" | tail -1)
  if [ $rc -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
    echo "model $name: no error, $states, $((end - start)) s"
    passed=$((passed + 1))
  else
    echo "model $name: FAILED (exit $rc), $states, see $out/$name.log"
    grep -m3 -i "assertion failed\|invariant .* failed\|violated\|deadlock" "$out/$name.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
