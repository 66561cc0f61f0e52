#!/bin/bash
# Proves polar_pointers of the working tree equivalent to that of commit
# c25210b (tests/equiv/polar_pointers.ys). Fails on any unproven point.
# With an argument, the gate is that file instead, to show the proof failing
# on a changed module.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/equiv
mkdir -p "$work"
git -C "$root" show c25210b:rtl/polar/polar_pointers.sv | sed 's/^module polar_pointers/module gold/' > "$work/gold.sv"
sed 's/^module polar_pointers/module gate/' "${1:-$root/rtl/polar/polar_pointers.sv}" > "$work/gate.sv"
cd "$work"
yosys -q -l equiv.log "$root/tests/equiv/polar_pointers.ys"
grep "Equivalence successfully proven" equiv.log
