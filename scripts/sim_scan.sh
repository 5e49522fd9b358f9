#!/usr/bin/env bash
# Scan shift simulation of a die netlist
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
  echo "usage: scripts/sim_scan.sh NETLIST CHAIN_REPORT"
  echo "SCAN FAIL: no netlist or chain report given"
  exit 1
fi
netlist=$1
report=$2
build=${SCAN_BUILD:-build/checks/scan}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

for file in "$netlist" "$report"; do
  if [ ! -s "$file" ]; then
    echo "SCAN FAIL: $file is missing or empty"
    exit 1
  fi
done

# Read the chain lengths and lockup latches that the flow reports
lengths=()
lockups=()
while read -r chain scan_in scan_out flops latches _; do
  if ! [[ $chain =~ ^[0-3]$ && $flops =~ ^[0-9]+$ && $latches =~ ^[0-9]+$ ]]; then
    echo "SCAN FAIL: unreadable line in $report for chain $chain"
    exit 1
  fi
  if [ "$scan_in $scan_out" != "port_oc_n[$chain] port_pwr_en[$chain]" ]; then
    echo "SCAN FAIL: chain $chain runs from $scan_in to $scan_out, the bench drives port_oc_n[$chain] and reads port_pwr_en[$chain]"
    exit 1
  fi
  lengths[chain]=$flops
  lockups[chain]=$latches
done < <(grep -E '^[0-9]+ ' "$report")
if [ ${#lengths[@]} -ne 4 ]; then
  echo "SCAN FAIL: $report gives ${#lengths[@]} chains, not 4"
  exit 1
fi

# Check each chain's lockup latches against the netlist
# A lockup latch is open while its launching clock is low, so it passes its
# bit within the same TCK period and adds no shift cycle.
total=0
plusargs=()
for chain in 0 1 2 3; do
  found=$(grep -cE "^ *sg13g2_dllrq_1 u_scan_lockup_${chain}_[0-9]+ " "$netlist")
  echo "scan: chain $chain, ${lengths[chain]} flops and ${lockups[chain]} lockup latches in $report, $found in the netlist"
  if [ "$found" -ne "${lockups[chain]}" ]; then
    echo "SCAN FAIL: chain $chain has $found lockup latches in $netlist, $report gives ${lockups[chain]}"
    exit 1
  fi
  total=$((total + lengths[chain]))
  plusargs+=("+length$chain=${lengths[chain]}")
done

# Check that the chains hold every scan flop of the netlist
flops=$(grep -cE '^ *sg13g2_sdf[a-z]+_[0-9]+ ' "$netlist")
echo "scan: $flops scan flops in $netlist, $total on chains"
if [ "$flops" -ne "$total" ]; then
  echo "SCAN FAIL: $((flops - total)) scan flops are on no chain"
  exit 1
fi

# Give every flip-flop and latch output of the kit's models 10 ps, in a
# build copy, so that no bit is lost behind a clock tree in zero delay
cells=$build/sg13g2_stdcell_delayed.v
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), int_fwire_IQ/\1buf #(0.01) (\2, int_fwire_IQ/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
if ! grep -q 'buf #(0.01)' "$cells"; then
  echo "SCAN FAIL: no register output found in the kit's models"
  exit 1
fi
printf 'module bondpad_70x70 (inout pad);\nendmodule\n' > "$build/bondpad.v"

# Compile the netlist with the kit's models, the SRAM and PHY models and the bench
echo "scan: compiling $netlist"
sources=(
  tb/usb_ss_phy_lanes.sv
  tb/sram_fault.sv
  views/phy/usb_ss_phy_model.sv
  tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv
  tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$cells"
  "$build/bondpad.v"
  "$netlist"
  tests/scan/sshub_scan_tb.sv
)
if ! iverilog -g2012 -o "$build/sim" -s sshub_scan_tb "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$build/compile.log" | head -10
  echo "SCAN FAIL: compile error, see $build/compile.log"
  exit 1
fi

# Shift the patterns
echo "scan: simulating"
start=$SECONDS
timeout 3600 vvp -n "$build/sim" "${plusargs[@]}" > "$build/run.log" 2>&1
status=$?
grep -E '^(scan|ERROR (chain|no))' "$build/run.log"
echo "scan: simulation took $((SECONDS - start)) s"

# The SRAM models object to the random enables that shifting gives them,
# which has no bearing on the chains, so their messages are only counted
echo "scan: $(grep -c 'tb/models/RM_IHPSG13' "$build/run.log") messages from the SRAM models, see $build/run.log"
if [ $status -ne 0 ]; then
  echo "SCAN FAIL: simulator exit $status, see $build/run.log"
  exit 1
fi
verdict=$(grep -E '^SCAN (PASS|FAIL)' "$build/run.log" | tail -1)
if [ -z "$verdict" ]; then
  echo "SCAN FAIL: the bench gave no verdict, see $build/run.log"
  exit 1
fi
echo "$verdict"
case $verdict in
  "SCAN PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
