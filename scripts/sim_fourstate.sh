#!/usr/bin/env bash
# Four-state reset simulation of a die netlist
set -u
cd "$(dirname "$0")/.."

if [ $# -ne 1 ]; then
  echo "usage: scripts/sim_fourstate.sh NETLIST"
  echo "FOURSTATE FAIL: no netlist given"
  exit 1
fi
netlist=$1
build=${FOURSTATE_BUILD:-build/checks/fourstate}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

if [ ! -s "$netlist" ]; then
  echo "FOURSTATE FAIL: $netlist is missing or empty"
  exit 1
fi

# Give every flip-flop and latch output of the kit's models 10 ps, the
# models' resolution, in a build copy. With zero delay Icarus can update a Q
# before a register behind more clock buffers or a clock gate has seen the
# same edge, so bits are lost behind a clock tree.
cells=$build/sg13g2_stdcell_delayed.v
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), int_fwire_IQ/\1buf #(0.01) (\2, int_fwire_IQ/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells"
delayed=$(grep -c 'buf #(0.01)' "$cells")
echo "fourstate: $delayed register outputs of the kit's models delayed by 10 ps"
if [ "$delayed" -eq 0 ]; then
  echo "FOURSTATE FAIL: no register output found in the kit's models"
  exit 1
fi

# Give the bond pads of a placed netlist an empty model, as they have no function
printf 'module bondpad_70x70 (inout pad);\nendmodule\n' > "$build/bondpad.v"

# Compile the netlist with the kit's models, the SRAM and PHY models and the bench
echo "fourstate: compiling $netlist"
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
  tests/fourstate/sshub_fourstate_tb.sv
)
if ! iverilog -g2012 -o "$build/sim" -s sshub_fourstate_tb "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$build/compile.log" | head -10
  echo "FOURSTATE FAIL: compile error, see $build/compile.log"
  exit 1
fi

# Run it
echo "fourstate: simulating"
timeout 1800 vvp -n "$build/sim" > "$build/run.log" 2>&1
status=$?
grep -E '^(fourstate|ERROR)' "$build/run.log"
if [ $status -ne 0 ]; then
  echo "FOURSTATE FAIL: simulator exit $status, see $build/run.log"
  exit 1
fi
verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$build/run.log" | tail -1)
if [ -z "$verdict" ]; then
  echo "FOURSTATE FAIL: the bench gave no verdict, see $build/run.log"
  exit 1
fi
echo "$verdict"
case $verdict in
  "FOURSTATE PASS"*) exit 0 ;;
  *) exit 1 ;;
esac
