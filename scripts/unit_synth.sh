#!/bin/bash
# Synthesise one unit alone at the slow corner with ideal wires, for its cell
# count and register-to-register paths while the RTL changes.
# Usage: scripts/unit_synth.sh MODULE [OUTPUT_FOLDER [PARAMETER=VALUE ...]]
set -euo pipefail
cd "$(dirname "$0")/.."

top=$1
out=${2:-build/unit/$top}
shift $(( $# < 2 ? $# : 2 ))
overrides=""
for setting in "$@"; do
  overrides="$overrides -G $setting"
done
platform=$FLOW_HOME/platforms/asap7
mkdir -p "$out/lib"

# LIBERTY
# Yosys and OpenSTA read the kit's compressed views through copies outside the
# repository.
libs=()
for file in $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{L,R,SL}VT_SS_nldm_*; do
  name=$(basename "$file" .gz)
  [ -s "$out/lib/$name" ] || zcat -f "$file" > "$out/lib/$name"
  libs+=("$out/lib/$name")
done
macros=()
for memory in fakeram7_64x256 fakeregfile_128x64 fakeram_256x128; do
  macros+=("$platform/lib/NLDM/$memory.lib")
done

files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/models/")))')
dont_use="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7_75t_*"
lib_args=""
for lib in "${libs[@]}"; do
  lib_args="$lib_args -liberty $lib"
done

# SYNTHESIS
{
  for lib in "${libs[@]}" "${macros[@]}"; do
    echo "read_liberty -lib $lib"
  done
  echo "read_slang $files --top $top$overrides"
  echo "hierarchy -check -top $top"
  echo "synth -flatten -top $top -noabc"
  echo "dfflibmap $lib_args $dont_use"
  echo "abc -D 1111 $lib_args $dont_use"
  echo "opt_clean -purge"
  echo "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L"
  echo "stat $lib_args"
  echo "write_verilog -noattr $out/$top.v"
} > "$out/synth.ys"
TMPDIR=/tmp yosys -q -l "$out/synth.log" -s "$out/synth.ys" > /dev/null
awk '/ cells$/ {cells=$1} / DFF[A-Z0-9]*x[0-9]_ASAP7/ {flops+=$1} END {print "cells " cells; print "flops " flops+0}' "$out/synth.log"

# TIMING
# Ideal clock and wires, after repair_design has buffered the high fanout
# nets that ABC leaves. The netlist is unplaced, so only the gain-based
# buffering of -pre_placement acts. Inputs are taken as register outputs and
# outputs as register inputs, so a unit's port logic counts in full only where the
# neighbouring unit adds none.
{
  echo "read_lef $platform/lef/asap7_tech_1x_201209.lef"
  echo "read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
  echo "read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
  echo "read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
  for memory in fakeram7_64x256 fakeregfile_128x64 fakeram_256x128; do
    echo "read_lef $platform/lef/$memory.lef"
  done
  for lib in "${libs[@]}" "${macros[@]}"; do
    echo "read_liberty $lib"
  done
  echo "read_verilog $out/$top.v"
  echo "link_design $top"
  echo "create_clock -name core_clk -period 1111 [get_ports clk]"
  echo "set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]"
  echo "set_output_delay 0 -clock core_clk [all_outputs]"
  echo "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]"
  echo "set_max_fanout 24 [current_design]"
  # ABC maps to LVT only. repair_design of this OpenROAD otherwise swaps
  # nearly every driver to RVT, which costs about 300 ps on the deprecoder.
  echo "set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R *_ASAP7_75t_SL}"
  echo "repair_design -pre_placement -buffer_gain 4.0"
  echo "report_checks -group_path_count 5 -endpoint_path_count 1 -fields {fanout} -format full"
  echo "report_worst_slack -max"
  echo "report_tns"
} > "$out/timing.tcl"
openroad -no_init -no_splash -exit "$out/timing.tcl" > "$out/timing.log" 2>&1
grep -E "^worst slack|^tns|slack \(" "$out/timing.log" | head -8
