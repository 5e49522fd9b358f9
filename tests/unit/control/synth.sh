#!/usr/bin/env bash
# Control unit synthesis estimate
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit_control/syn
mkdir -p "$out"
cd "$root"

lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
tech_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
cell_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

synth_unit() {
  local top=$1 sources=$2
  echo "synthesize $top"
  yosys -q -l "$out/$top.yosys.log" -p "
    read_liberty -lib $lib
    read_slang rtl/sshub_pkg.sv $sources --top $top
    synth -flatten -top $top
    chformal -remove
    dfflibmap -liberty $lib
    abc -D 8000 -liberty $lib
    opt_clean
    tee -o $out/$top.stat.txt stat -liberty $lib
    write_verilog -noattr $out/$top.v"
  grep -E "cells$|Chip area" "$out/$top.stat.txt" | head -2
}

# Time one unit; clocks are given as name:port:period
# The netlist has no fanout buffering, so it is timed as synthesized, again
# after repair_design has buffered it, and once more after repair_timing
# has sized it against a 6 ns clock. It stays unplaced, with no wires.
time_unit() {
  local top=$1
  shift
  {
    echo "read_lef $tech_lef"
    echo "read_lef $cell_lef"
    echo "read_liberty $lib"
    echo "read_verilog $out/$top.v"
    echo "link_design $top"
    for clock in "$@"; do
      IFS=: read -r name port period <<< "$clock"
      echo "create_clock -name $name -period $period [get_ports $port]"
    done
    IFS=: read -r name port period <<< "$1"
    echo "set_input_delay 2 -clock $name [all_inputs]"
    if [ $# -gt 1 ]; then
      echo "set_input_delay 2 -clock SCK [get_ports {cs_n mosi rst_n test_mode}]"
      echo "set_max_delay 8 -from [get_clocks SCK] -to [get_clocks PCLK]"
      echo "set_max_delay 8 -from [get_clocks PCLK] -to [get_clocks SCK]"
      echo "set_false_path -hold -from [get_clocks SCK] -to [get_clocks PCLK]"
      echo "set_false_path -hold -from [get_clocks PCLK] -to [get_clocks SCK]"
    fi
    echo "puts \"as synthesized\""
    echo "report_worst_slack -max -digits 2"
    echo "report_checks -path_delay max -group_path_count 1 -format end -digits 2"
    echo "set_max_fanout 16 [current_design]"
    echo "repair_design"
    echo "puts \"after fanout buffering\""
    echo "report_worst_slack -max -digits 2"
    echo "report_checks -path_delay max -group_path_count 1 -format end -digits 2"
    echo "report_checks -path_delay max -fields {fanout} -digits 2"
    echo "puts \"register to register\""
    echo "report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end -digits 2"
    echo "report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout} -digits 2"
    # Buffer and size against a 6 ns PCLK, the margin the flow needs
    IFS=: read -r name port period <<< "$1"
    echo "create_clock -name $name -period 6 [get_ports $port]"
    echo "set_input_delay 2 -clock $name [all_inputs]"
    if [ $# -gt 1 ]; then
      echo "set_input_delay 2 -clock SCK [get_ports {cs_n mosi rst_n test_mode}]"
    fi
    echo "set_wire_rc -signal -resistance 0.001 -capacitance 0.0002"
    echo "set_wire_rc -clock -resistance 0.001 -capacitance 0.0002"
    echo "repair_timing -setup"
    echo "puts \"repaired against 6 ns\""
    echo "report_worst_slack -max -digits 2"
    echo "report_checks -path_delay max -group_path_count 1 -format end -digits 2"
    echo "puts \"register to register, repaired\""
    echo "report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end -digits 2"
    echo "exit"
  } > "$out/$top.sta.tcl"
  openroad -no_init -exit "$out/$top.sta.tcl" > "$out/$top.sta.log" 2>&1
  grep -E "^as synthesized|^after fanout|^register to|^repaired|^worst slack|^[^ ].*(MET|VIOLATED)" "$out/$top.sta.log"
}

synth_unit sshub_spi "rtl/sshub_sync.sv rtl/sshub_spi_frame.sv rtl/sshub_spi_bridge.sv rtl/sshub_spi.sv"
time_unit sshub_spi PCLK:pclk:8 SCK:sck:40

synth_unit sshub_regs "rtl/sshub_sync.sv rtl/sshub_regs.sv"
time_unit sshub_regs PCLK:clk:8

for counters in 4 12 8; do
  synth_unit sshub_evcnt "rtl/sshub_clkgate.sv rtl/sshub_evcnt_counter.sv rtl/sshub_evcnt.sv -G EVENT_COUNTERS=$counters"
  cp "$out/sshub_evcnt.stat.txt" "$out/sshub_evcnt_$counters.stat.txt"
done
time_unit sshub_evcnt PCLK:clk:8

synth_unit sshub_hubep "rtl/sshub_hubep_crc.sv rtl/sshub_hubep.sv"
time_unit sshub_hubep PCLK:clk:8
