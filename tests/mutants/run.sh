#!/usr/bin/env bash
# Port traces of RTL mutants against the unmutated design: run.sh [LIST]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
list=${1:-tests/mutants/survivors.txt}
build=build/mutrace
run_limit=300
jobs_max=4
[[ -f $list ]] || { echo "mutants: no list $list"; exit 1; }
start=$SECONDS

# Files and runs
mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[[ ${#rtl_files[@]} -gt 0 && ${#runs[@]} -gt 0 ]] || { echo "mutants: design.json lists no files or runs"; exit 1; }

# Build
# The clock gate cell's model is not among the design's files, so it comes
# from the bench's cell models as in the project's other simulations.
build_bench() {
    local dir=$1 sources=()
    for file in "${rtl_files[@]}"; do
        sources+=("$dir/$file")
    done
    rm -rf "$dir/obj"
    verilator --binary --timing -j "$jobs_max" --timescale 1ns/1ps -Wno-fatal --top-module wcg_tb \
        -Mdir "$dir/obj" -o bench tb/models/asap7_cells.sv "${sources[@]}" "${bench_files[@]}" \
        tests/mutants/port_trace.sv > "$dir/build.log" 2>&1
}

# Runs
run_one() {
    local dir=$1 index=$2 status=0
    timeout "$run_limit" "$dir/obj/bench" ${runs[$index]} +period_ns=1.01725 \
        +verilator+seed+1 +verilator+rand+reset+1 +trace_file="$dir/run$index.trace" \
        > "$dir/run$index.log" 2>&1 || status=$?
    echo "$status" > "$dir/run$index.status"
}

run_all() {
    local dir=$1 index
    rm -f "$dir"/run*.trace "$dir"/run*.log "$dir"/run*.status
    for index in "${!runs[@]}"; do
        while [[ $(jobs -rp | wc -l) -ge $jobs_max ]]; do
            wait -n || true
        done
        run_one "$dir" "$index" &
    done
    wait
}

# Verilator's own closing lines start with "- " and are not the bench's.
bench_failures() {
    local dir=$1 index status last count=0
    : > "$dir/failures.txt"
    for index in "${!runs[@]}"; do
        status=$(cat "$dir/run$index.status" 2>/dev/null || echo none)
        last=$(grep -v '^- ' "$dir/run$index.log" 2>/dev/null | tail -n 1 || true)
        [[ $status == 124 ]] && status="timed out after $run_limit s"
        if [[ $status != 0 || $last != "BENCH PASS" || ! -s $dir/run$index.trace ]]; then
            echo "    run $index (${runs[$index]}): exit $status, last line '$last'" >> "$dir/failures.txt"
            count=$((count + 1))
        fi
    done
    echo "$count"
}

# Trace comparison
# Transfers of different interfaces are compared as separate streams, since
# their interleaving across the two clocks is a matter of timing.
transfers() {
    grep '^T' "$1" | LC_ALL=C sort -s -k2,2 || true
}

first_difference() {
    awk 'NR == FNR { base[FNR] = $0; size = FNR; next }
         base[FNR] != $0 { printf "line %d, base \"%s\", mutant \"%s\"", FNR, base[FNR], $0; found = 1; exit }
         END { if (!found && FNR < size) printf "mutant ends at line %d of %d", FNR, size }' "$1" "$2"
}

apply_edit() {
    python3 - "$1" "$2" <<'EOF'
import ast, pathlib, sys
folder, entry = sys.argv[1:]
number, expected, name, rest = entry.split(None, 3)
old, new = ast.literal_eval(rest)
path = pathlib.Path(folder) / name
text = path.read_text()
count = text.count(old)
if count != 1 or old == new:
    sys.exit(f"mutant {number}: the edit matches {count} times in {name}")
path.write_text(text.replace(old, new))
EOF
}

# Unmutated design
base=$build/base
mkdir -p "$base"
rm -rf "$base/rtl"
cp -r rtl "$base/rtl"
echo "base: building"
build_bench "$base" || { echo "base: build failed, see $base/build.log"; exit 1; }
run_all "$base"
failed=$(bench_failures "$base")
[[ $failed -eq 0 ]] || { echo "base: the bench failed in $failed runs"; cat "$base/failures.txt"; exit 1; }
echo "base: BENCH PASS in ${#runs[@]} runs"

# Mutants
verdict=PASS
count=0
while IFS= read -r -u 3 entry; do
    [[ -z ${entry// /} || $entry == \#* ]] && continue
    read -r number expected name _ <<< "$entry"
    count=$((count + 1))
    dir=$build/$number
    result=""

    if [[ $expected != same-cycles && $expected != same-transfers ]]; then
        result="FAIL, unknown expectation"
    elif [[ $name != rtl/* || ! -f $name ]]; then
        result="FAIL, no file $name"
    else
        rm -rf "$dir"
        mkdir -p "$dir"
        cp -r rtl "$dir/rtl"
        if ! apply_edit "$dir" "$entry"; then
            result="FAIL, edit not applied"
        elif ! build_bench "$dir"; then
            result="FAIL, build failed, see $dir/build.log"
        fi
    fi

    if [[ -z $result ]]; then
        run_all "$dir"
        failed=$(bench_failures "$dir")
        cycles_differ=0
        transfers_differ=0
        cycle_note=""
        transfer_note=""
        for index in "${!runs[@]}"; do
            [[ -s $dir/run$index.trace ]] || continue
            if ! cmp -s <(grep '^C' "$base/run$index.trace") <(grep '^C' "$dir/run$index.trace"); then
                cycles_differ=$((cycles_differ + 1))
                [[ -n $cycle_note ]] || cycle_note="run $index (${runs[$index]}), $(first_difference \
                    <(grep '^C' "$base/run$index.trace") <(grep '^C' "$dir/run$index.trace"))"
            fi
            if ! cmp -s <(transfers "$base/run$index.trace") <(transfers "$dir/run$index.trace"); then
                transfers_differ=$((transfers_differ + 1))
                [[ -n $transfer_note ]] || transfer_note="run $index (${runs[$index]}), $(first_difference \
                    <(transfers "$base/run$index.trace") <(transfers "$dir/run$index.trace"))"
            fi
        done

        if [[ $failed -gt 0 ]]; then
            result="FAIL, the bench failed in $failed runs"
        elif [[ $transfers_differ -gt 0 ]]; then
            result="FAIL"
        elif [[ $expected == same-cycles && $cycles_differ -gt 0 ]]; then
            result="FAIL"
        else
            result="PASS"
        fi
        result="$result; transfer traces differ in $transfers_differ of ${#runs[@]} runs, cycle traces in $cycles_differ"
        [[ -z $transfer_note ]] || result="$result"$'\n'"    first transfer difference: $transfer_note"
        [[ -z $cycle_note ]] || result="$result"$'\n'"    first cycle difference: $cycle_note"
        [[ $failed -eq 0 ]] || result="$result"$'\n'"$(cat "$dir/failures.txt")"
    fi

    [[ $result == PASS* ]] || verdict=FAIL
    echo "mutant $number $expected $name: $result"
done 3< "$list"

[[ $count -gt 0 ]] || { echo "mutants: $list lists no mutant"; verdict=FAIL; }
echo "$count mutants in $((SECONDS - start)) s"
echo "MUTANT TRACES $verdict"
[[ $verdict == PASS ]]
