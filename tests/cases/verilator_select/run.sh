#!/bin/bash
# register bank with a variable part-select write, as written and flattened by Yosys, both run in Verilator
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=${1:?usage: run.sh BUILD_DIR}
rm -rf "$out"
mkdir -p "$out"

for tool in yosys verilator; do
  command -v $tool > /dev/null || { echo "part-select case ERROR: $tool not found"; exit 2; }
done

# the same options as the mutant build: four-state start unique, timing on
verilate() {
  local name=$1 top=$2
  shift 2
  env MAKEFLAGS= verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -j 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module $top --Mdir "$out/$name" -o bench "$@" > "$out/$name.build.log" 2>&1 \
    || { echo "part-select case ERROR: $name does not build, see $out/$name.build.log"; exit 2; }
  "$out/$name/bench" > "$out/$name.log" 2>&1
  grep -E '^(CASE BENCH|SELECT)' "$out/$name.log" | tail -n 1
}

# flattening as the mutant flow does it, with the clock gate cell kept as an instance
yosys -q -l "$out/flat.yosys.log" -p "read_verilog -sv -lib $here/case_icg.sv; \
  read_slang --top case_bank --ignore-timing --blackboxed-module case_icg $here/case_bank.sv; \
  proc; flatten; opt_expr -mux_undef -mux_bool; opt_clean; opt_reduce -fine; wreduce; opt_clean; \
  pmuxtree; bwmuxmap; write_verilog -noattr $out/case_bank_flat.v" > /dev/null \
  || { echo "part-select case ERROR: Yosys cannot flatten the bank, see $out/flat.yosys.log"; exit 2; }

rtl=$(verilate rtl case_tb "$here/case_icg.sv" "$here/case_bank.sv" "$here/case_tb.sv")
flat=$(verilate flat case_tb "$here/case_icg.sv" "$out/case_bank_flat.v" "$here/case_tb.sv")
select=$(verilate select select_tb "$here/select_tb.sv")
echo "as written: ${rtl:-no verdict}"
echo "flattened:  ${flat:-no verdict}"
grep '^coefficient' "$out/flat.log" | head -n 3
echo "part-select alone: ${select:-no verdict}"
grep '^base' "$out/select.log" | head -n 3

if [ "$rtl" != "CASE BENCH PASS" ]; then
  echo "part-select case ERROR: the bank as written does not pass, see $out/rtl.log"
  exit 2
fi
case "$flat" in
  "CASE BENCH FAIL"*)
    echo "part-select case PASS: the flattened bank loses writes in Verilator, the bank as written does not";;
  "CASE BENCH PASS")
    echo "part-select case: not reproduced, the flattened bank passes"; exit 1;;
  *)
    echo "part-select case ERROR: the flattened bank gave no verdict, see $out/flat.log"; exit 2;;
esac
