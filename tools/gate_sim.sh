#!/usr/bin/env bash
# Gate-level bench run
set -euo pipefail

if [ $# -ne 3 ] && [ $# -ne 6 ]; then
  echo "usage: tools/gate_sim.sh NETLIST CASE LOG [FROM_NS TO_NS VCD]" >&2
  exit 2
fi
netlist=$1
case_name=$2
log=$3
tools=$(dirname "$(realpath "$0")")
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# List the kit's cell and SRAM models, the netlist and the bench
# The primitives' file must come before the cells that use them.
printf '%s\n' "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$netlist" tb/ctr_tb_pkg.sv tb/ctr_tb.sv tb/ctr_power_window.sv > "$log.f"

# Add the window when one is asked for
window=()
if [ $# -eq 6 ]; then
  window=("+window_from_ns=$4" "+window_to_ns=$5" "+window_vcd=$6")
fi

# Run the cells without their specify blocks, since the netlist has no delays
"$tools/simulate.sh" ctr_tb,ctr_power_window "$log.f" -nospecify --timescale 1ns/1ps \
  "+case=$case_name" +period_ns=8.333 "${window[@]}" > "$log" 2>&1
