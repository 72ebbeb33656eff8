#!/bin/sh
# usage: run.sh [work folder]
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${1:-$root/build/sram_model}
seeds=${SEEDS:-"1 2 3 4"}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# the kit's wrapper is renamed in a copy, so that it can be built beside the project's model
sed 's/^module RM_IHPSG13_2P_256x32_c2_bm_bist\b/module kit_2p256x32/' \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" > "$work/kit_2p256x32.v"

verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
  --top-module sram_model_tb -Mdir "$work/obj" -o sram_model_tb \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$work/kit_2p256x32.v" \
  "$root/tb/sram_2p256x32_model.sv" "$root/tests/unit/sram/sram_model_tb.sv" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "FAIL   sram model bench does not build"; exit 1; }

status=0
for seed in $seeds; do
  log=$work/seed$seed.log
  "$work/obj/sram_model_tb" +verilator+seed+"$seed" > "$log" 2>&1
  if grep -q "^PASS" "$log"; then
    echo "pass   seed $seed: $(grep -h '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ';' - | sed 's/;/; /g')"
  else
    echo "FAIL   seed $seed (see $log)"
    status=1
  fi
done
exit $status
