#!/bin/bash
# netsim.sh LEVEL TEST NETLIST SLICE_NETLIST OUTPUT_DIR [MODEL ...]
#
# Runs one netlist simulation (TEST is scan, xcheck or mbist) in Icarus and
# passes only on the bench's own PASS line. MODEL files replace the kit's
# model of the same macro.
set -o pipefail

level=$1
test=$2
netlist=$3
slice_netlist=$4
output=$5
shift 5
overrides=("$@")

here=$(dirname "$0")
root=$(cd "$here/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=${NETSIM_MODELS:-$root/build/netsim/models}
timeout_seconds=${NETSIM_TIMEOUT:-900}

fail() {
  echo "NETSIM FAIL $*"
  exit 1
}

for file in "$netlist" "$slice_netlist"; do
  [ -r "$file" ] || fail "cannot read netlist $file"
done
[ -r "$models/sg13g2_stdcell.v" ] || fail "no cell models in $models"
mkdir -p "$output" || fail "cannot make $output"

# the kit's memories, each unless a case replaces it
if [ "$level" = swp_slice ]; then
  macros="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"
  sources=("$netlist")
else
  macros="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist"
  sources=("$netlist" "$slice_netlist")
fi
memory_models=()
for macro in $macros; do
  model=$kit/sg13g2_sram/verilog/$macro.v
  for override in "${overrides[@]}"; do
    if grep -q "^\s*module\s\+$macro\b" "$override"; then
      model=$override
    fi
  done
  [ -r "$model" ] || fail "cannot read model $model"
  memory_models+=("$model")
done
memory_models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
memory_models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

arguments=(+test=$test)
if [ "$test" = scan ]; then
  tclsh "$here/scan_chains.tcl" "$level" "$netlist" "$slice_netlist" "$output" >"$output/chains.log" 2>&1
  status=$?
  cat "$output/chains.log"
  [ $status -eq 0 ] || fail "scan chains of $netlist"
  arguments+=(+chain_length=$output/chain_length.hex +chain_invert=$output/chain_invert.hex)
fi

# the kit's models are read without their timing checks (see scripts/netsim.mk)
iverilog -g2012 -DFUNCTIONAL -I "$root/tb/netsim" -s ${level}_netsim_tb -o "$output/$test.vvp" \
  "$root/tb/netsim/${level}_netsim_tb.v" "${sources[@]}" "$models/sg13g2_stdcell.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "${memory_models[@]}" 2>&1 \
  | grep -v "Timing checks are not supported" >"$output/$test.compile.log"
[ -s "$output/$test.vvp" ] && ! grep -qi "error" "$output/$test.compile.log" \
  || { cat "$output/$test.compile.log"; fail "iverilog on $netlist"; }

start=$(date +%s)
timeout "$timeout_seconds" vvp -n "$output/$test.vvp" "${arguments[@]}" >"$output/$test.log" 2>&1
status=$?
echo "$level $test: $(( $(date +%s) - start )) s" >>"$output/$test.log"
cat "$output/$test.log"
[ $status -eq 124 ] && fail "$level $test ran past $timeout_seconds s"
[ $status -eq 0 ] || fail "vvp exit status $status"
grep -q "NETSIM FAIL" "$output/$test.log" && exit 1
[ "$(grep -c '^NETSIM PASS' "$output/$test.log")" -eq 1 ] || fail "no PASS line from the $test bench"
exit 0
