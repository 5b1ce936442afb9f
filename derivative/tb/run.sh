#!/bin/sh
# Builds and runs one wrapper testbench: derivative/tb/run.sh NAME_tb [plusargs]
# RTL_DIR selects another folder of wrapper sources (default derivative/rtl).
set -e
bench=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=${RTL_DIR:-$root/derivative/rtl}
rtl=$(cd "$rtl" && pwd)
out=$root/build/derivative/unit/$bench
mkdir -p "$out"

case $bench in
  dwell_mem_sp_tb)
    sources="$rtl/dwell_mem.sv"
    ;;
  obuf_mem_sp_tb)
    sources="$root/rtl/clock_gate.sv $rtl/obuf_mem.sv"
    ;;
  *)
    echo "unknown bench $bench" >&2
    exit 2
    ;;
esac

# The bench's macro shell (macro_256x64.sv) comes before the kit's and takes its place. It passes
# the pins to the kit's core model and lets the bench watch the port and scramble DOUT.
cd "$root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 -j 4 \
  --top-module "$bench" --Mdir "$out" -o "$bench" +define+FUNCTIONAL \
  tests/models/*.sv $sources derivative/tb/macro_256x64.sv derivative/tb/two_port_memory.sv \
  "derivative/tb/$bench.sv" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# Flops start at random values, and the run goes on after an assertion message so that the bench
# can count them (it fails on any outside bad_order).
seed=$(printf '%s\n' "$@" | sed -n 's/^+seed=\([0-9]*\)$/\1/p' | tail -1)
"$out/$bench" +verilator+rand+reset+2 +verilator+seed+"${seed:-1}" +verilator+error+limit+1000000 "$@"
