#!/bin/sh
# Throughput, first-beat latency and APB access length at each lane count:
#   sh scripts/lane_figures.sh [BUILD_DIR] [LANES...]
# Builds the top-level bench with LANES overridden and two monitors, runs
# its ten runs (the plusargs in design.json) and prints, for each lane count:
#   lanes N first_beat_cycles C set_cycles S apb_access_pclk A
# first_beat_cycles, from the workload run (back-to-back full-size requests,
# tap_ready high, the block idle and enabled when the first is taken),
# counts clk edges from the edge that takes the first request to the first
# edge with tap_valid high; set_cycles is the bench's own figure from that
# run. apb_access_pclk is the longest access phase of any run, in pclk
# cycles from the first edge with penable high to the edge with pready high,
# both counted. The bench's 5,120-cycle limit fails the workload run at two
# lanes and its INFO check is written for three, so the script reads the
# figures and not the verdicts. It fails when a build fails or a figure is
# missing.
set -e
cd "$(dirname "$0")/.."
out=${1:-build/lanes}
shift 2>/dev/null || true
lanes_list=${*:-2 3 4}
for lanes in $lanes_list; do
  dir="$out/lanes$lanes"
  mkdir -p "$dir"
  rm -f "$dir"/*.log
  sed -e "s/^  wcg dut (/  wcg #(.LANES($lanes)) dut (/" \
      -e 's|^endmodule|  // first-beat monitor of scripts/lane_figures.sh\n  longint monitor_cycle = 0;\n  longint monitor_taken = -1;\n  bit monitor_done = 0;\n  always @(posedge clk) begin\n    monitor_cycle++;\n    if (monitor_taken < 0 \&\& req_valid \&\& req_ready) monitor_taken = monitor_cycle;\n    if (!monitor_done \&\& monitor_taken >= 0 \&\& tap_valid) begin\n      $display("FIGURE first_beat_cycles %0d", monitor_cycle - monitor_taken);\n      monitor_done = 1;\n    end\n  end\n  int monitor_access = 0;\n  int monitor_access_max = 0;\n  always @(posedge pclk) begin\n    if (psel \&\& penable) begin\n      monitor_access++;\n      if (pready \&\& monitor_access > monitor_access_max) begin\n        monitor_access_max = monitor_access;\n        $display("FIGURE apb_access_pclk %0d", monitor_access);\n      end\n      if (pready) monitor_access = 0;\n    end else monitor_access = 0;\n  end\nendmodule|' \
      tb/wcg_tb.sv > "$dir/wcg_tb.sv"
  grep -q "wcg #(.LANES($lanes)) dut" "$dir/wcg_tb.sv"
  grep -q "first-beat monitor" "$dir/wcg_tb.sv"
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    --top-module wcg_tb -Mdir "$dir/obj" -Irtl -Itb/models \
    "$dir/wcg_tb.sv" $(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"][:-1]))') \
    tb/models/asap7_cells.sv > "$dir/build.log" 2>&1
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' |
  while read -r args; do
    name=$(echo "$args" | sed 's/^+test=\([a-z_]*\) .*/\1/')
    # shellcheck disable=SC2086
    "$dir/obj/Vwcg_tb" $args +period_ns=1.01725 > "$dir/$name.log" 2>&1 || true
  done
  first=$(sed -n 's/^FIGURE first_beat_cycles //p' "$dir/workload.log")
  set_cycles=$(sed -n 's/^FIGURE set_cycles //p' "$dir/workload.log")
  access=$(cat "$dir"/*.log | sed -n 's/^FIGURE apb_access_pclk //p' | sort -n | tail -n 1)
  runs=$(ls "$dir"/*.log | grep -vc '/build\.log$')
  if [ -z "$first" ] || [ -z "$set_cycles" ] || [ -z "$access" ] || [ "$runs" -ne 10 ]; then
    echo "lanes $lanes: a figure or a run is missing, see $dir"
    exit 1
  fi
  echo "lanes $lanes first_beat_cycles $first set_cycles $set_cycles apb_access_pclk $access"
done
