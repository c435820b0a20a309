#!/usr/bin/env bash
# Chip testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/tb}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
simulators=${SIMULATORS:-"verilator four_state"}
seed=${SEED:-1}
mkdir -p "$build/logs"
rm -f "$build"/logs/*.log

# Four-state simulator command, kept with the other tool commands
four_state_sim() {
  tools/four_state_sim.sh "$1" "$2" "$seed" "${@:3}"
}

# Collect the design files, leaving out the synthesis stub of the front end
python3 - "$build/design.f" <<'EOF'
import json, sys
design = json.load(open("design.json"))
with open(sys.argv[1], "w") as out:
    for name in design["files"]:
        if not name.endswith("dphy_fe_stub.sv"):
            out.write(name + "\n")
EOF

# Add the kit's models of the pads, cells and SRAM
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
} > "$build/kit.f"

# List the bench and loopback files
bench_files="tb/dphy_lane_pkg.sv tb/dsirx_model_pkg.sv tb/dsi_host_pkg.sv tb/dsirx_bench_pkg.sv
             views/dphy_fe_model.sv tb/panel_monitor.sv tb/dsirx_tb.sv"
loopback_files="tb/dphy_lane_pkg.sv tb/dsirx_model_pkg.sv tb/dsi_host_pkg.sv views/dphy_fe_model.sv
                tb/dphy_loopback_tb.sv"
printf '%s\n' $bench_files > "$build/bench_only.f"
cat "$build/design.f" "$build/kit.f" "$build/bench_only.f" > "$build/bench.f"
printf '%s\n' $loopback_files > "$build/loopback.f"

# Pick the runs
mapfile -t all_runs < <(grep -v '^\s*$' tests/cases/bench_runs.txt)
runs=()
for plusargs in "${all_runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
  if [ $# -eq 0 ]; then
    runs+=("$plusargs")
  else
    for wanted in "$@"; do
      case "$name" in *"$wanted"*) runs+=("$plusargs");; esac
    done
  fi
done

# Run with the first clock's period, as the sign-off does
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
verdicts=()
failed=0

# Judge a log: the bench's last line is BENCH PASS and nothing failed on the way
judge() {
  local log=$1
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -i -E 'BENCH FAIL|%Error|%Fatal|assertion failed|^ERROR' "$log"; then
    echo PASS
  else
    echo FAIL
  fi
}

record() {
  verdicts+=("$(printf '%-32s %-11s %s %6ss' "$1" "$2" "$3" "$4")")
  [ "$3" = PASS ] || failed=1
  echo "bench: $1 on $2: $3 in $4 s"
}

for simulator in $simulators; do
  case "$simulator" in
    verilator)
      echo "bench: building the loopback check and the chip bench in Verilator"
      verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Itb \
        --top dphy_loopback_tb -Mdir "$build/verilator_loopback" -f "$build/loopback.f" -o sim \
        > "$build/logs/loopback_build.verilator.log" 2>&1
      # The kit's pad cells declare their pad pins inout, which Verilator reports when they meet chip inputs
      verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL -Itb \
        --top dsirx_tb -Mdir "$build/verilator" -f "$build/bench.f" -o sim \
        > "$build/logs/build.verilator.log" 2>&1 || { echo "bench: Verilator build failed, see $build/logs/build.verilator.log"; exit 1; }
      start=$(date +%s.%N)
      "$build/verilator_loopback/sim" > "$build/logs/loopback.verilator.log" 2>&1
      result=$(grep -q '^LOOPBACK PASS' "$build/logs/loopback.verilator.log" && echo PASS || echo FAIL)
      record loopback verilator "$result" "$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")"
      total=0
      for plusargs in "${runs[@]}"; do
        name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
        log="$build/logs/$name.verilator.log"
        echo "bench: $name on verilator"
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        "$build/verilator/sim" $plusargs +period_ns="$period" > "$log" 2>&1
        seconds=$(echo "$(date +%s.%N) - $start" | bc)
        total=$(echo "$total + $seconds" | bc)
        record "$name" verilator "$(judge "$log")" "$(printf '%.1f' "$seconds")"
        grep '^FIGURE' "$log" | sed 's/^/bench:   /'
      done
      echo "bench: Verilator runs took $(printf '%.1f' "$total") s together"
      ;;
    four_state)
      start=$(date +%s.%N)
      four_state_sim "$build/loopback.f" dphy_loopback_tb -Itb > "$build/logs/loopback.four_state.log" 2>&1
      result=$(grep -q '^LOOPBACK PASS' "$build/logs/loopback.four_state.log" && echo PASS || echo FAIL)
      record loopback four_state "$result" "$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")"
      for plusargs in "${runs[@]}"; do
        name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
        log="$build/logs/$name.four_state.log"
        echo "bench: $name on the four-state simulator"
        start=$(date +%s.%N)
        # shellcheck disable=SC2086
        four_state_sim "$build/bench.f" dsirx_tb -Itb $plusargs +period_ns="$period" > "$log" 2>&1
        record "$name" four_state "$(judge "$log")" "$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")"
      done
      ;;
    *)
      echo "bench: unknown simulator $simulator"
      exit 2
      ;;
  esac
done

echo
echo "bench: summary"
printf '  %s\n' "${verdicts[@]}"
exit $failed
