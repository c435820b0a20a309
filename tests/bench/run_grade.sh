#!/usr/bin/env bash
# Grade testbench runs
# Usage: tests/bench/run_grade.sh [--rtl DIR] [--name NAME] RUN [RUN...]
# A run is a test name with its plusargs, such as "mode_before_vb +offsets=3".
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rtl=rtl
name=rtl
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$2; shift 2;;
    --name) name=$2; shift 2;;
    *) break;;
  esac
done
if [ $# -eq 0 ]; then
  echo "grade: no run given"
  exit 2
fi

build=${GRADE_BUILD:-build/grade}
work=$build/$name
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
period=${PERIOD_NS:-$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')}
byte_period=${BYTE_PERIOD_NS:-8.0}
mkdir -p "$work"

# List the design files from the chosen RTL folder, leaving out the front end's synthesis stub
python3 - "$work/bench.f" "$rtl" "$kit" <<'EOF'
import json, sys
out_file, rtl, kit = sys.argv[1:4]
design = json.load(open("design.json"))
with open(out_file, "w") as out:
    for name in design["files"]:
        if name.endswith("dphy_fe_stub.sv"):
            continue
        if name.startswith("rtl/"):
            name = rtl + name[3:]
        out.write(name + "\n")
    for model in ("sg13g2_stdcell/verilog/sg13g2_udp.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
                  "sg13g2_io/verilog/sg13g2_io.v", "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
                  "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"):
        out.write(f"{kit}/{model}\n")
    for bench in ("tb/dphy_lane_pkg.sv", "tb/dsirx_model_pkg.sv", "tb/dsi_host_pkg.sv", "tb/dsirx_bench_pkg.sv",
                  "views/dphy_fe_model.sv", "tb/panel_monitor.sv", "tests/bench/dsirx_grade_tb.sv"):
        out.write(bench + "\n")
EOF

# Build in Verilator with the chip testbench's options
echo "grade: building the grade testbench on $rtl in $work"
start=$(date +%s)
# The kit's pad cells declare their pad pins inout, which Verilator reports when they meet chip inputs
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL -Itb \
     --top dsirx_grade_tb -Mdir "$work/verilator" -f "$work/bench.f" -o sim > "$work/build.log" 2>&1; then
  echo "grade: Verilator build failed, see $work/build.log"
  exit 2
fi
echo "grade: built in $(( $(date +%s) - start )) s"

# Run each and judge its log as the chip testbench's runs are judged
failed=0
summary=()
for run in "$@"; do
  test=${run%% *}
  plusargs=""
  [ "$test" != "$run" ] && plusargs=${run#* }
  label=$(echo "$test $plusargs" | sed 's/+//g; s/ *$//; s/ /,/g; s/=/_/g')
  log=$build/$name.$label.log
  echo "grade: $test $plusargs on $name at $period ns pixel and $byte_period ns byte clock"
  start=$(date +%s)
  # shellcheck disable=SC2086
  "$work/verilator/sim" +test=$test $plusargs +byte_period_ns="$byte_period" +period_ns="$period" > "$log" 2>&1
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -i -E 'BENCH FAIL|%Error|%Fatal|assertion failed|^ERROR' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  seconds=$(( $(date +%s) - start ))
  grep -E '^(FIGURE|\[.*\] [a-z_0-9]+: (P2:|switch [0-9]+:))' "$log" | sed 's/^/grade:   /'
  echo "grade: $test $plusargs on $name: $verdict in $seconds s, log $log"
  summary+=("$(printf '%-40s %-10s %s %5ss' "$test $plusargs" "$name" "$verdict" "$seconds")")
done

echo
echo "grade: summary"
printf '  %s\n' "${summary[@]}"
exit $failed
