#!/usr/bin/env bash
# Port traces of wcg's RTL against a gate-level netlist: run.sh NETLIST.v|DATABASE.odb [BUILD]
set -euo pipefail
[[ $# -ge 1 && $# -le 2 ]] || { echo "usage: run.sh NETLIST.v|DATABASE.odb [BUILD]"; exit 2; }
input=$(realpath -ms -- "$1")
build=${2:+$(realpath -ms -- "$2")}
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
build=${build:-$root/build/netrace/$(basename "${input%.*}")}
jobs_max=4
build_limit=3600
run_limit=${NETRACE_RUN_LIMIT:-1200}
start=$SECONDS

fail() {
    echo "netlist: $1"
    echo "NETLIST TRACES FAIL"
    exit 1
}

# Tools and files
for tool in verilator python3 timeout; do
    command -v "$tool" > /dev/null || fail "no $tool"
done
[[ -f $input ]] || fail "no file $input"
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[[ ${#rtl_files[@]} -gt 0 && ${#bench_files[@]} -gt 0 && ${#runs[@]} -gt 0 ]] ||
    fail "design.json lists no files, bench files or runs"
models=()
for file in "${bench_files[@]}"; do
    if [[ $file == tb/models/* ]]; then
        models+=("$file")
    fi
done
for file in "${rtl_files[@]}" "${bench_files[@]}" tb/models/asap7_cells.sv tests/mutants/port_trace.sv \
    tests/netlist/reset_mark.sv tests/netlist/compare.py tests/netlist/write_netlist.tcl tests/scan/cell_models.py; do
    [[ -f $file ]] || fail "no file $file"
done
libs=$(ls "$platform"/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_2*.lib* 2> /dev/null) ||
    fail "no Liberty files under $platform/lib/NLDM"
mkdir -p "$build"
rm -rf "$build/rtl" "$build/gates"
mkdir -p "$build/rtl" "$build/gates"

# Netlist
# A .v input is copied first, so that a flow writing the same file meanwhile
# cannot change it under the build.
netlist=$build/gates/wcg.v
echo "netlist: $input ($(stat -c %y "$input" | cut -d. -f1))"
case $input in
    *.odb)
        command -v openroad > /dev/null || fail "no openroad"
        NETLIST_DB=$input NETLIST_OUT=$netlist timeout "$build_limit" openroad -no_splash -exit -threads 1 \
            tests/netlist/write_netlist.tcl > "$build/gates/write_netlist.log" 2>&1 ||
            fail "openroad did not write the netlist, see $build/gates/write_netlist.log"
        ;;
    *.v)
        cp "$input" "$netlist"
        ;;
    *)
        fail "$input is neither a .v netlist nor a .odb database"
        ;;
esac
grep -q '^module wcg\b' "$netlist" || fail "$netlist has no module wcg"

# Cell models at TT
python3 tests/scan/cell_models.py --liberty $libs --netlist "$netlist" \
    --given tb/models/asap7_cells.sv "${models[@]}" --out "$build/gates/cells.sv" > "$build/gates/cells.log" 2>&1 ||
    fail "no cell models: $(tail -n 1 "$build/gates/cells.log")"

# Builds
# The clock gate and reset flop cells that the RTL instantiates come from the
# bench's cell models, in both builds.
monitors=(tests/mutants/port_trace.sv tests/netlist/reset_mark.sv)
build_time=$SECONDS
timeout "$build_limit" verilator --binary --timing -j "$jobs_max" --timescale 1ns/1ps -Wno-fatal \
    --top-module wcg_tb -Mdir "$build/rtl/obj" -o bench tb/models/asap7_cells.sv "${rtl_files[@]}" \
    "${bench_files[@]}" "${monitors[@]}" > "$build/rtl/build.log" 2>&1 ||
    fail "RTL build failed, see $build/rtl/build.log"
echo "rtl: built in $((SECONDS - build_time)) s"

build_time=$SECONDS
timeout "$build_limit" verilator --binary --timing -j "$jobs_max" --timescale 1ns/1ps -Wno-fatal -Wno-lint \
    -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --top-module wcg_tb -Mdir "$build/gates/obj" -o bench \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" "$build/gates/cells.sv" tb/models/asap7_cells.sv \
    "$netlist" "${bench_files[@]}" "${monitors[@]}" > "$build/gates/build.log" 2>&1 ||
    fail "netlist build failed, see $build/gates/build.log"
echo "gates: built in $((SECONDS - build_time)) s"

# Runs
run_one() {
    local dir=$1 index=$2 status=0
    timeout "$run_limit" "$dir/obj/bench" ${runs[$index]} +period_ns=1.01725 \
        +verilator+seed+1 +verilator+rand+reset+1 +trace_file="$dir/run$index.trace" \
        +reset_file="$dir/run$index.reset" > "$dir/run$index.log" 2>&1 || status=$?
    echo "$status" > "$dir/run$index.status"
}

run_all() {
    local dir=$1 index run_time=$SECONDS
    for index in "${!runs[@]}"; do
        while [[ $(jobs -rp | wc -l) -ge $jobs_max ]]; do
            wait -n || true
        done
        run_one "$dir" "$index" &
    done
    wait
    echo "$(basename "$dir"): ${#runs[@]} runs in $((SECONDS - run_time)) s"
}

run_all "$build/rtl"
run_all "$build/gates"

# Verilator's own closing lines start with "- " and are not the bench's.
bench_problem() {
    local dir=$1 index=$2 status last
    status=$(cat "$dir/run$index.status" 2> /dev/null || echo none)
    last=$(grep -v '^- ' "$dir/run$index.log" 2> /dev/null | tail -n 1 || true)
    [[ $status == 124 ]] && status="a time-out after $run_limit s"
    if [[ $status != 0 || $last != "BENCH PASS" ]]; then
        echo "$(basename "$dir") bench: exit $status, last line '$last'"
    fi
}

# Comparison
failed=0
for index in "${!runs[@]}"; do
    problems=()
    for dir in "$build/rtl" "$build/gates"; do
        problem=$(bench_problem "$dir" "$index")
        [[ -z $problem ]] || problems+=(--problem "$problem")
    done
    label="run $index (${runs[$index]})"
    status=0
    output=$(python3 tests/netlist/compare.py --label "$label" "${problems[@]}" \
        "$build"/{rtl,gates}/run$index.trace "$build"/{rtl,gates}/run$index.reset 2>&1) || status=$?
    echo "$output"
    if [[ $status -ne 0 || $output != *"$label: NETLIST TRACES PASS"* ]]; then
        failed=$((failed + 1))
        [[ $output == *"$label: NETLIST TRACES FAIL"* ]] ||
            echo "$label: NETLIST TRACES FAIL, the comparison stopped with exit $status"
    fi
done

echo "netlist: $failed of ${#runs[@]} runs failed, $((SECONDS - start)) s in all"
[[ $failed -eq 0 ]]
