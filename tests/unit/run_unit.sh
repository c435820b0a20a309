#!/usr/bin/env bash
# Unit test runs
# Usage: tests/unit/run_unit.sh [--rtl DIR] [--build DIR] UNIT [UNIT...]
# Units: lanes line_store scan_out escape parser unpack mem_cmd reset_sync gating shift_gate
# Exit status: 0 when every run passed, 1 when a run failed, 2 when a run could not be built or run.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rtl=rtl
build=build/unit
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$2; shift 2;;
    --build) build=$2; shift 2;;
    *) break;;
  esac
done
if [ $# -eq 0 ]; then
  echo "unit: no unit given"
  exit 2
fi
mkdir -p "$build"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# design files of the chosen RTL folder for the whole-core test, without the chip top and stubs
core_files() {
  python3 - "$rtl" <<'EOF'
import json, sys
rtl = sys.argv[1]
for name in json.load(open("design.json"))["files"]:
    if name.endswith("dsirx_chip.sv") or name.endswith("_stub.sv"):
        continue
    print(rtl + name[3:] if name.startswith("rtl/") else name)
EOF
}

# Build one test; the sources are named from the RTL folder
build_test() {
  local top=$1
  shift
  if ! verilator --binary --timing --assert -j 4 -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint \
       -Wno-style -Wno-SPECIFYIGN --top-module "$top" --Mdir "$build/$top" \
       "$@" $cells > "$build/$top.build.log" 2>&1; then
    echo "unit: FAIL $top does not build, see $build/$top.build.log"
    return 2
  fi
}

# Run a built test and judge its log: the summary line must be there and no failure reported
run_test() {
  local top=$1 pass=$2 log=$3
  shift 3
  "$build/$top/V$top" "$@" > "$log" 2>&1
  local status=$?
  grep -E "$pass|FAIL" "$log" | tail -n 3
  if [ $status -ne 0 ] || ! grep -Eq "$pass" "$log" || grep -q "FAIL" "$log"; then
    return 1
  fi
}

result=0
note() {
  [ "$1" -gt "$result" ] && result=$1
  return 0
}

for unit in "$@"; do
  echo "unit: $unit"
  status=0
  case "$unit" in
    lanes)
      build_test lane_tb $rtl/dsirx_pkg.sv $rtl/sync_ff.sv $rtl/clk_gate.sv $rtl/lane_rx.sv $rtl/lane_merge.sv \
        tests/unit/lane_tb.sv || status=$?
      [ $status -eq 0 ] && { run_test lane_tb '^PASS lane_tb' "$build/lane_tb.log" || status=$?; }
      ;;
    line_store)
      build_test line_store_tb $rtl/dsirx_pkg.sv $rtl/clk_gate.sv $rtl/sram_1024x64.sv $rtl/ls_bank.sv \
        $rtl/ls_xbar.sv $rtl/line_store.sv tests/unit/line_store_tb.sv $srams || status=$?
      [ $status -eq 0 ] && { run_test line_store_tb 'line_store_tb: PASS' "$build/line_store_tb.log" +seed=1 || status=$?; }
      ;;
    scan_out)
      build_test scan_out_tb $rtl/dsirx_pkg.sv $rtl/sync_ff.sv $rtl/pulse_sync.sv $rtl/clk_gate.sv \
        $rtl/so_fifo.sv $rtl/so_reader.sv $rtl/so_timing.sv $rtl/so_output.sv $rtl/scan_out.sv \
        tests/unit/scan_out_tb.sv || status=$?
      [ $status -eq 0 ] && { run_test scan_out_tb 'scan_out_tb PASS' "$build/scan_out_tb.log" || status=$?; }
      ;;
    escape)
      build_test escape_tb $rtl/dsirx_pkg.sv tests/unit/escape_tb.sv $rtl/clk_rst.sv $rtl/escape.sv \
        $rtl/esc_rx.sv $rtl/esc_tx.sv $rtl/esc_pkt.sv $rtl/esc_bta.sv $rtl/esc_regs.sv $rtl/reg_hs_image.sv \
        $rtl/sync_ff.sv $rtl/reset_sync.sv $rtl/clk_mux.sv $rtl/clk_buf.sv $rtl/clk_gate.sv \
        $rtl/cdc_handshake.sv $rtl/pulse_sync.sv || status=$?
      [ $status -eq 0 ] && { run_test escape_tb 'escape_tb: PASS' "$build/escape_tb.log" || status=$?; }
      ;;
    parser)
      build_test pkt_parse_tb $rtl/dsirx_pkg.sv $rtl/clk_gate.sv $rtl/pkt_ecc.sv $rtl/pkt_crc.sv $rtl/pkt_parse.sv \
        tests/unit/pkt_parse_tb.sv || status=$?
      [ $status -eq 0 ] && { run_test pkt_parse_tb 'pkt_parse_tb PASS' "$build/pkt_parse_tb.log" +seed=1 || status=$?; }
      ;;
    unpack)
      build_test pixel_unpack_tb $rtl/dsirx_pkg.sv $rtl/clk_gate.sv $rtl/pixel_unpack.sv tests/unit/pixel_unpack_tb.sv || status=$?
      [ $status -eq 0 ] && { run_test pixel_unpack_tb 'pixel_unpack_tb: [0-9]+ passed, 0 failed' \
                               "$build/pixel_unpack_tb.log" || status=$?; }
      ;;
    mem_cmd)
      build_test mem_cmd_tb $rtl/dsirx_pkg.sv $rtl/clk_gate.sv $rtl/pixel_unpack.sv $rtl/mem_cmd.sv tests/unit/mem_cmd_tb.sv || status=$?
      [ $status -eq 0 ] && { run_test mem_cmd_tb 'mem_cmd_tb: [0-9]+ passed, 0 failed' "$build/mem_cmd_tb.log" || status=$?; }
      ;;
    reset_sync)
      build_test reset_sync_tb $rtl/clk_mux.sv $rtl/reset_sync.sv tests/unit/reset_sync_tb.sv || status=$?
      [ $status -eq 0 ] && { run_test reset_sync_tb 'reset_sync_tb: PASS' "$build/reset_sync_tb.log" || status=$?; }
      ;;
    gating)
      build_test gating_tb $(core_files) tests/unit/gating_tb.sv $srams || status=$?
      [ $status -eq 0 ] && { run_test gating_tb 'gating_tb: PASS' "$build/gating_tb.log" || status=$?; }
      # force each gate open in turn: every one must make the test fail
      if [ $status -eq 0 ]; then
        for gate in $(seq 0 31); do
          if run_test gating_tb 'gating_tb: PASS' "$build/gating_tb_open$gate.log" +open=$gate > /dev/null; then
            echo "unit: FAIL gating_tb passed with gate $gate forced open"
            status=1
          fi
        done
        [ $status -eq 0 ] && echo "gating_tb: failed with each of the 32 gates forced open, as it must"
      fi
      ;;
    shift_gate)
      build_test shift_gate_tb $rtl/clk_gate.sv tests/unit/shift_gate_tb.sv || status=$?
      [ $status -eq 0 ] && { run_test shift_gate_tb 'shift_gate_tb: PASS' "$build/shift_gate_tb.log" || status=$?; }
      # the same test must fail with the test enable low
      if [ $status -eq 0 ]; then
        if run_test shift_gate_tb 'shift_gate_tb: PASS' "$build/shift_gate_tb_off.log" +test_enable=0 > /dev/null; then
          echo "unit: FAIL shift_gate_tb passed with the test enable low"
          status=1
        else
          echo "shift_gate_tb: failed with the test enable low, as it must"
        fi
      fi
      ;;
    *)
      echo "unit: FAIL unknown unit $unit"
      status=2
      ;;
  esac
  if [ $status -eq 0 ]; then
    echo "unit: $unit passed"
  else
    echo "unit: $unit FAILED"
  fi
  note $status
done
exit $result
