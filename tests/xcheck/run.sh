#!/bin/bash
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
rtl_root="$(cd "${1:-$root}" && pwd)"
work="${XCHECK_BUILD:-$root/build/xcheck}"
mkdir -p "$work"

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

for tool in yosys iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done

# SOURCES
# The RTL list is design.json's where it exists, packages first otherwise. The
# macro and clock gate models in rtl/models are added, because design.json
# leaves them to the tools.
files=$(cd "$rtl_root" && python3 - <<'PY'
import glob, json, os
if os.path.exists("design.json"):
    names = json.load(open("design.json"))["files"]
else:
    names = sorted(glob.glob("rtl/**/*.sv", recursive=True))
    names.sort(key=lambda name: not name.endswith("_pkg.sv"))
names += [name for name in sorted(glob.glob("rtl/models/*.sv")) if name not in names]
print(" ".join(os.path.abspath(name) for name in names))
PY
) || fail "cannot list the RTL of $rtl_root"
[ -n "$files" ] || fail "no RTL in $rtl_root"

# NETLIST
# Icarus reads little of the RTL's SystemVerilog, so it simulates a plain
# Verilog netlist of the RTL. proc and opt_clean keep every register and its
# reset as written, and no initial value is added.
yosys -q -l "$work/yosys.log" -p "read_slang --top pucch_decoder $files; hierarchy -top pucch_decoder; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/pucch_decoder_net.v" \
  >/dev/null 2>&1 || fail "yosys did not write the netlist; see $work/yosys.log"

# SIMULATION
iverilog -g2012 -o "$work/xcheck.vvp" "$root/tests/xcheck/xcheck_tb.v" "$work/pucch_decoder_net.v" \
  >"$work/iverilog.log" 2>&1 || fail "iverilog did not build; see $work/iverilog.log"
timeout 600 vvp -n "$work/xcheck.vvp" >"$work/vvp.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp exited with $status; see $work/vvp.log"

result=$(grep -E "^XCHECK (PASS|FAIL)" "$work/vvp.log" | tail -1)
[ -n "$result" ] || fail "no verdict in $work/vvp.log"
grep -E "^unknown| not low |^LLR_SHIFT" "$work/vvp.log" | head -10
echo "$result"
[[ "$result" == "XCHECK PASS"* ]]
