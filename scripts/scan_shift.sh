#!/bin/bash
# Usage: scripts/scan_shift.sh [DATABASE]
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

db=${1:-${SCAN_DB:-build/flow/6_final.odb}}
work=${SCAN_WORK:-$root/build/scan}
threads=${SCAN_THREADS:-4}
platform=$FLOW_HOME/platforms/asap7

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

for tool in openroad yosys verilator make; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -f "$db" ] || fail "no database $db"
db=$(cd "$(dirname "$db")" && pwd)/$(basename "$db")
mkdir -p "$work"
work=$(cd "$work" && pwd)
start=$SECONDS

# NETLIST AND CHAINS
SCAN_DB=$db SCAN_WORK=$work openroad -no_init -no_splash -exit tests/scan/netlist.tcl \
  > "$work/netlist.log" 2>&1 || fail "openroad did not write the netlist; see $work/netlist.log"
grep -E "^chain " "$work/netlist.log"
[ -s "$work/chains.txt" ] || fail "no chain table in $work"
# A netlist given in SCAN_NETLIST is simulated in place of the database's own,
# against the chains traced in the database.
netlist=${SCAN_NETLIST:-$work/pucch_decoder.v}
[ -f "$netlist" ] || fail "no netlist $netlist"

# CELL MODELS
# Functions come from the typical Liberty of every Vt that the flow uses.
# Yosys leaves out the clock gate, whose model is the project's own, as are
# the macros'.
models=""
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in L R SL; do
    for file in $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*; do
      models="$models read_liberty -ignore_miss_func $file;"
    done
  done
done
yosys -q -l "$work/yosys.log" -p "$models write_verilog -noattr $work/cells.v" \
  > /dev/null 2>&1 || fail "yosys did not write the cell models; see $work/yosys.log"

# BUILD
# X is 0 or 1 in Verilator. Each flop starts at a random value, so a stage
# that never loads shows as a pattern miss rather than as a lucky zero. The
# model is compiled without optimization, because a compiler pass over the
# whole netlist costs minutes and the shift runs for well under a second.
rm -rf "$work/obj"
verilator --binary --timing --top-module scan_shift_tb -Mdir "$work/obj" -j "$threads" \
  --x-assign unique --x-initial unique --timescale 1ns/1ps \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  tests/scan/scan_shift_tb.sv "$netlist" "$work/cells.v" "$work/physical_cells.v" \
  rtl/models/ICGx1_ASAP7_75t_L.sv rtl/models/ICGx2_ASAP7_75t_L.sv rtl/models/ICGx2_ASAP7_75t_SL.sv rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x128.sv \
  rtl/models/fakeregfile_128x64.sv \
  > "$work/verilator.log" 2>&1 || {
    grep -m 5 "%Error" "$work/verilator.log"
    fail "verilator did not build; see $work/verilator.log"
  }
built=$SECONDS

# SHIFT
timeout 600 "$work/obj/Vscan_shift_tb" +chains="$work/chains.txt" +verilator+rand+reset+2 +verilator+seed+7 \
  > "$work/simulation.log" 2>&1
status=$?
grep -E "^chain " "$work/simulation.log"
verdict=$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$work/simulation.log" | tail -1)
[ $status -eq 0 ] || fail "simulation exited with $status; see $work/simulation.log"
[ -n "$verdict" ] || fail "no verdict in $work/simulation.log"
echo "$verdict ($db; built in $((built - start)) s, shifted in $((SECONDS - built)) s)"
[[ "$verdict" == "SCAN SHIFT PASS"* ]]
