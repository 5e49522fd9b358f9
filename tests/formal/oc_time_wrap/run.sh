#!/usr/bin/env bash
# Over-current time wrap proof
# Task proof shows by k-induction that mutant m05 (oc_time wraps from 255 to
# 0) and the patched sshub_regs agree at every output from reset on. Task m03
# runs the same miter against m03 (> for >=), which must fail. The last line
# is FORMAL PASS only if proof passes and m03 fails at outputs_equal.
# FORMAL_PROOF_PATCH and FORMAL_CONTROL_PATCH replace the two patches, which
# shows the check failing when they are swapped.
set -u
cd "$(dirname "$0")/../../.."

here=tests/formal/oc_time_wrap
proof_patch=${FORMAL_PROOF_PATCH:-tests/cases/oc_time_wrap.patch}
control_patch=${FORMAL_CONTROL_PATCH:-tests/cases/oc_fault_strict.patch}

fail() {
  echo "FORMAL FAIL: $*"
  exit 1
}

# Check the tools
for tool in sby yosys yosys-smtbmc yices-smt2 patch; do
  if ! command -v "$tool" > /dev/null; then
    fail "$tool not found"
  fi
done

# Build the patched RTL if needed
rtl=build/eco/src/rtl
if [ ! -f build/eco/src/applied.stamp ]; then
  echo "formal: making eco-sources"
  make eco-sources || fail "make eco-sources failed"
fi
if [ ! -f "$rtl/sshub_regs.sv" ]; then
  fail "$rtl/sshub_regs.sv missing"
fi

scratch=build/eco/formal/oc_time_wrap
rm -rf "$scratch"
mkdir -p "$scratch"

# Write each mutant copy and rename its module
for task in proof m03; do
  if [ "$task" = proof ]; then
    case_patch=$proof_patch
  else
    case_patch=$control_patch
  fi
  copy=$scratch/$task/sshub_regs.sv
  mkdir -p "$scratch/$task"
  echo "formal: $task from $case_patch"
  if [ ! -f "$case_patch" ]; then
    fail "$case_patch missing"
  fi
  # Give patch absolute names, because it refuses relative ones through the
  # build symbolic link.
  if ! patch --fuzz=0 --batch --forward --no-backup-if-mismatch -r "$PWD/$copy.rej" \
       -o "$PWD/$copy" "$rtl/sshub_regs.sv" "$case_patch" > "$scratch/$task/patch.log" 2>&1; then
    cat "$scratch/$task/patch.log"
    fail "$case_patch does not apply to $rtl/sshub_regs.sv"
  fi
  if cmp -s "$rtl/sshub_regs.sv" "$copy"; then
    fail "$case_patch changes nothing"
  fi
  sed -i 's/^module sshub_regs$/module sshub_regs_mutant/' "$copy"
  if [ "$(grep -c '^module sshub_regs_mutant$' "$copy")" != 1 ]; then
    fail "module not renamed in $copy"
  fi
done

# Run both tasks, two processes at a time
echo "formal: running sby tasks proof and m03"
start=$SECONDS
sby -f -j 2 --prefix "$scratch/sby/oc_time_wrap" "$here/oc_time_wrap.sby" proof m03 \
  > "$scratch/sby.log" 2>&1
echo "formal: sby finished in $((SECONDS - start)) s, log $scratch/sby.log"

for task in proof m03; do
  workdir=$scratch/sby/oc_time_wrap_$task
  grep -E "summary: .*(returned|failed assertion|successful)|DONE" "$workdir/logfile.txt" 2>/dev/null \
    | sed 's/^SBY *[0-9:]* //'
done

# Check the proof covered every assertion
proof_dir=$scratch/sby/oc_time_wrap_proof
proof_status=$(cut -d' ' -f1 "$proof_dir/status" 2>/dev/null)
if [ "$proof_status" != PASS ]; then
  fail "proof returned ${proof_status:-no status}"
fi
for property in '"outputs_equal"' '"shared_state_equal"' \
                '"g_time\[0\].time_split_saturated_latched"' '"g_time\[1\].time_split_saturated_latched"' \
                '"g_time\[2\].time_split_saturated_latched"' '"g_time\[3\].time_split_saturated_latched"'; do
  if ! grep -q "type=\"ASSERT\".* id=$property" "$proof_dir/oc_time_wrap_proof.xml" 2>/dev/null; then
    fail "proof did not check $property"
  fi
done
if ! grep -q "successful proof by k-induction" "$proof_dir/logfile.txt"; then
  fail "proof log has no k-induction result"
fi

# Check that m03 fails at the outputs
control_dir=$scratch/sby/oc_time_wrap_m03
control_status=$(cut -d' ' -f1 "$control_dir/status" 2>/dev/null)
if [ "$control_status" != FAIL ]; then
  fail "m03 returned ${control_status:-no status}, expected FAIL"
fi
if ! grep -q "failed assertion oc_time_wrap_miter.outputs_equal" "$control_dir/logfile.txt"; then
  fail "m03 failed without a counterexample at outputs_equal"
fi

echo "FORMAL PASS"
