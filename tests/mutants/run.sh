#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 OUT PATCH|none RUN...   (RUN as in the bench's plusargs, without +test=)" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
patch_file=$2
shift 2

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
JOBS=${JOBS:-3}

# COPY AND PATCH
rm -rf "$out/src" "$out/obj"
mkdir -p "$out/src"
cp -r "$root/rtl" "$out/src/rtl"
if [ "$patch_file" != none ]; then
  patch -p1 -d "$out/src" -i "$(realpath "$patch_file")" > "$out/patch.log"
  echo "patch $patch_file applied to a copy of the RTL"
fi

# The kit's cell model needs its timing checks to drive the delayed pins, so the clock gate
# gets a plain latch model here.
cat > "$out/src/clock_gate_model.sv" <<'MODEL'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODEL

# BUILD
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
sources=()
for name in $files; do
  sources+=("$out/src/$name")
done
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module btrx_tb --Mdir "$out/obj" -o bench \
  -j "$JOBS" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$out/src/clock_gate_model.sv" "${sources[@]}" "$root/tb/btrx_tb.sv" > "$out/build.log" 2>&1 \
  || { echo "build failed, see $out/build.log"; exit 2; }

# RUNS
# Registers start from random values, as in the sign-off command's mutant runs.
status=0
for run in "$@"; do
  log="$out/${run//+/_}.log"
  (cd "$root" && "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 "+test=$run" +period_ns=9.708) \
    > "$log" 2>&1 || true
  last=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
  first=$(grep -m 1 "BENCH FAIL" "$log" || true)
  if [ "$last" = "BENCH PASS" ] && [ -z "$first" ]; then
    echo "$run: PASS"
  else
    echo "$run: FAIL ${first:-no verdict, see $log}"
    status=1
  fi
done
exit $status
