#!/bin/sh
# Builds and runs one unit testbench: tb/unit/run.sh NAME_tb [plusargs]
set -e
bench=$1
shift
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=$root/build/unit/$bench
mkdir -p "$out"

case $bench in
  cfg_bridge_tb)
    sources="rtl/sync_2ff.sv rtl/reset_sync.sv rtl/cfg_bridge.sv rtl/ahb_slave.sv"
    ;;
  config_link_tb)
    sources="rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/cfg_bridge.sv rtl/ahb_slave.sv rtl/quad_config.sv"
    ;;
  top_config_tb)
    sources=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
    ;;
  out_buffer_tb)
    sources="rtl/clock_gate.sv rtl/obuf_mem.sv rtl/out_align.sv rtl/out_buffer.sv rtl/out_stage.sv"
    ;;
  frame_seq_tb)
    sources="rtl/frame_seq.sv"
    ;;
  gain_divider_tb)
    sources="rtl/gain_solver.sv"
    ;;
  lane_tb)
    sources="rtl/clock_gate.sv rtl/map_mem.sv rtl/dwell_mem.sv rtl/lane.sv"
    ;;
  quadrant_tb)
    sources="rtl/clock_gate.sv rtl/map_mem.sv rtl/dwell_mem.sv rtl/frame_ctrl.sv rtl/line_buffer.sv rtl/rate_estimator.sv
             rtl/lane.sv rtl/window_sums.sv rtl/quad_config.sv rtl/quadrant.sv"
    ;;
  *)
    echo "unknown bench $bench" >&2
    exit 2
    ;;
esac

cd "$root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 -j 4 \
  --top-module "$bench" --Mdir "$out" -o "$bench" +define+FUNCTIONAL \
  tests/models/*.sv $sources "tb/unit/$bench.sv" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/$bench" "$@"
