#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/.."
out=${OUT:-build/reset_sim}
mkdir -p "$out"
rm -f "$out"/subotica_icp.v "$out"/reset_x.vvp "$out"/*.log

fail() {
  echo "reset_sim: $1" >&2
  echo "RESET X FAIL"
  exit 1
}

for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Icarus 13 can't read several constructs of the RTL, so the design is first
# elaborated by the synthesis front end with the flow's options and written out
# as plain Verilog. Only proc runs after it, so nothing is optimized away and
# unknowns reach the ports as the RTL lets them. The macros and the clock gate
# are left to their simulation models.
rtl=$(ls rtl/*.sv | tr '\n' ' ')
models="tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv"
read="read_slang --compat=vcs --ignore-assertions --keep-hierarchy --top subotica_icp"
read+=" --blackboxed-module fakeram_256x64 --blackboxed-module fakeram7_256x32"
read+=" --blackboxed-module ICGx2_ASAP7_75t_L $rtl $models tb/reset_x_tb.sv"
yosys -q -l "$out/elaborate.log" \
  -p "$read; hierarchy -top subotica_icp; proc; bwmuxmap; write_verilog -noattr $out/subotica_icp.v" \
  || fail "elaboration failed, see $out/elaborate.log"

iverilog -g2012 -o "$out/reset_x.vvp" -s reset_x_tb \
  "$out/subotica_icp.v" $models tb/reset_x_tb.sv \
  > "$out/compile.log" 2>&1
status=$?
cat "$out/compile.log"
[ $status -eq 0 ] || fail "compile failed, see $out/compile.log"

vvp -n "$out/reset_x.vvp" "$@" 2>&1 | tee "$out/sim.log"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "simulation exited with $status"
grep -qx "RESET X PASS" "$out/sim.log" || fail "no PASS line in $out/sim.log"
