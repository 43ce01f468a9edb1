#!/bin/bash
# Functional run of the top with delays: run_top_func.sh NETLIST NODE_NETLIST --corner NAME LATENCIES SCOPE=SDF...
# One --corner group a corner; the corners run side by side. Outputs go to $GLS_OUT
# (default build/checks/gls/rag_top_func).
set -u
cd "$(dirname "$0")/../.."

fail() {
    echo "GLS rag_top FUNC FAIL: $*"
    exit 1
}

[ $# -ge 6 ] && [ "$3" = --corner ] || fail "usage: run_top_func.sh NETLIST NODE_NETLIST --corner NAME LATENCIES SCOPE=SDF..."
netlist=$1
node_netlist=$2
shift 2
for file in "$netlist" "$node_netlist" signoff/rag_top.common.toml signoff/rag_node.common.toml; do
    [ -s "$file" ] || fail "missing or empty file $file"
done

# Corners: names, port latency files and SCOPE=SDF lists
corners=()
declare -A latencies scopes
while [ $# -gt 0 ]; do
    [ "$1" = --corner ] && [ $# -ge 4 ] || fail "expected --corner NAME LATENCIES SCOPE=SDF... at '$1'"
    corner=$2
    corners+=("$corner")
    latencies[$corner]=$3
    shift 3
    scopes[$corner]=""
    while [ $# -gt 0 ] && [ "$1" != --corner ]; do
        scopes[$corner]+=" $1"
        shift
    done
    [ -n "${scopes[$corner]}" ] || fail "$corner: no SCOPE=SDF pair"
done

SIMULATE=${GLS_SIMULATE:-tools/gls.sh}
out=${GLS_OUT:-build/checks/gls/rag_top_func}
mkdir -p "$out" || fail "cannot make $out"
rm -rf "$out"/*.log "$out"/*.summary "$out"/*.trace "$out"/*.violations "$out"/*.result "$out"/result.txt "$out"/sdf_*

KIT_REF=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
export SIM_LIBRARIES="$KIT_REF/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT_REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $SIM_LIBRARIES; do
    [ -f "$model" ] || fail "kit model $model not found"
done

# Synchronizer first stages, whose timing checks are dropped
checks/gls/sync_stages.py --top-toml signoff/rag_top.common.toml --node-toml signoff/rag_node.common.toml \
    --top-netlist "$netlist" --node-netlist "$node_netlist" -o "$out/sync_stages.txt" > "$out/sync_stages.log" 2>&1 \
    || fail "synchronizer stages: $(tail -3 "$out/sync_stages.log")"
echo "$(cat "$out/sync_stages.log"), listed in $out/sync_stages.txt"

# $1 run name, $2 port latency file or none, then the simulator's SCOPE=SDF pairs (none for a run
# without delays) and the sources
simulate() {
    local name=$1 latency=$2 pairs=$3
    shift 3
    local started=$SECONDS
    local plusargs=(+trace="$out/$name.trace")
    [ "$latency" = none ] || plusargs+=(+port_latency="$latency")
    GLS_SDF="$pairs" GLS_VIOLATIONS="$out/$name.violations" $SIMULATE gls_top_func "$out/$name.log" \
        "$out/$name.summary" "$@" checks/gls/gls_top_func.sv "${plusargs[@]}"
    local status=$?
    echo "$name: simulated in $((SECONDS - started)) s"
    case $status in
        0)   ;;
        124) echo "$name: simulation timed out, log in $out/$name.log"; return 1 ;;
        127) echo "$name: simulator not found"; return 1 ;;
        *)   tail -20 "$out/$name.log"; echo "$name: simulation ended with status $status, log in $out/$name.log"; return 1 ;;
    esac
    grep -q "^GLS rag_top DONE" "$out/$name.log" || { echo "$name: the harness did not finish, log in $out/$name.log"; return 1; }
    grep -E '^(mean clock|hresetn|rst_core_n|configuration|disable|functional run|status reads|ERROR)' "$out/$name.log" \
        | sed "s/^/$name: /"
    grep -q "^GLS rag_top FUNC CHECKS PASS" "$out/$name.log" || { echo "$name: the harness's own checks failed"; return 2; }
}

# Every SDF file must be read without a parse error and match every cell, and the run must report its
# timing checks.
judge_timing() {
    local name=$1
    shift
    local summary=$out/$name.summary
    local sdf line unresolved
    for sdf in "$@"; do
        line=$(grep -m1 "^annotation $sdf " "$summary")
        [ -n "$line" ] || { echo "$name: no annotation report for $sdf"; return 1; }
        grep "^parse $sdf " "$summary" | grep -v -q ' errors 0$' && { echo "$name: $sdf not read cleanly"; return 1; }
        grep "^annotation $sdf " "$summary" | awk '$4 == 0 || $4 != $5 { exit 1 }' \
            || { echo "$name: not every cell of $sdf matched"; return 1; }
        set -- $line
        unresolved=$(sed -n "s|^unresolved $sdf wires ||p" "$summary" | head -1)
        [ -n "$unresolved" ] || { echo "$name: no wire report for $sdf"; return 1; }
        echo "$name: $(basename "$sdf"): cell delays $7 of $8, wire delays ${10} of ${11} ($unresolved unresolved)," \
            "timing checks ${13} of ${14} applied"
    done
    violations=$(sed -n 's/^violations \([0-9]*\)$/\1/p' "$summary")
    [ -n "$violations" ] || { echo "$name: no timing check report in $out/$name.log"; return 1; }
    grep -q 'not parsed' "$summary" && { echo "$name: violation report not parsed"; return 1; }
    [ "$violations" -eq "$(wc -l < "$out/$name.violations")" ] \
        || { echo "$name: $violations violations counted, report differs"; return 1; }
    if [ "$violations" -gt 0 ]; then
        echo "$name: $violations timing check violations, first ones:"
        head -5 "$out/$name.violations" | sed 's/^/  /'
    fi
}

# $1 run, $2 reference run, $3 record kind: equal line by line, and no unknown in the run's records
compare_trace() {
    local name=$1 reference=$2 kind=$3
    local count
    count=$(grep -c "^$kind " "$out/$reference.trace")
    [ "$count" -gt 0 ] || { echo "  $reference: no $kind records"; return 1; }
    awk -v KIND="$kind" '
        FNR == 1 { file++ }
        $1 != KIND { next }
        file == 1 { expected[++total] = $0; next }
        {
            seen++
            if ($0 ~ /[xXzZ]/) unknown++
            if ($0 != expected[seen]) {
                wrong++
                if (wrong <= 3) printf "  expected %s\n  found    %s\n", expected[seen], $0
            }
        }
        END {
            if (seen != total) { printf "  %d %s records, %d expected\n", seen, KIND, total; exit 1 }
            if (wrong || unknown) { printf "  %d of %d %s records differ, %d hold an unknown\n", wrong, total, KIND, unknown; exit 1 }
        }' "$out/$reference.trace" "$out/$name.trace"
}

# $1 run, $2 reference: core outputs by cycle, register port outputs by hclk cycle outside status
# reads, and every transfer's response and value. Details go to NAME.compare.
compare_run() {
    local name=$1 reference=$2 kind
    local differ=()
    : > "$out/$name.compare"
    for kind in F H R; do
        echo "$kind records:" >> "$out/$name.compare"
        compare_trace "$name" "$reference" $kind >> "$out/$name.compare" || differ+=("$kind")
    done
    [ ${#differ[@]} -eq 0 ] || { echo "${differ[*]} records differ from the $reference run"; return 1; }
}

# References: the RTL, then the netlist without delays, which must equal it
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rag_top.json"))["files"]))') \
    || fail "cannot read designs/rag_top.json"
GLS_DEFINES=GLS_RTL simulate rtl none "" $rtl || fail "rtl: run failed"
simulate zero none "" "$netlist" "$node_netlist" || fail "zero: run failed"
compare_run zero rtl > /dev/null || { cat "$out/zero.compare"; fail "zero: the netlist without delays differs from the RTL"; }
echo "zero: equal to the RTL in every compared record"

# One corner with delays; writes $out/CORNER.result
# GLS_KEEP_SYNC_CHECKS=1 keeps the first stages' checks, to show that the run fails on them.
run_corner() {
    local corner=$1 pairs
    if [ -n "${GLS_KEEP_SYNC_CHECKS:-}" ]; then
        pairs=${scopes[$corner]}
        echo "$corner: timing checks of the first stages kept"
    else
        pairs=$(checks/gls/drop_checks.py --root gls_top_func.dut "$out/sync_stages.txt" "$out/sdf_$corner" \
            ${scopes[$corner]} 2> "$out/$corner.drop") \
            || { cat "$out/$corner.drop"; echo "FAIL (SDF copies not written)" > "$out/$corner.result"; return; }
        echo "$corner: $(cat "$out/$corner.drop")"
    fi
    [ -s "${latencies[$corner]}" ] || { echo "FAIL (no port latencies ${latencies[$corner]})" > "$out/$corner.result"; return; }
    local problems=()
    simulate "$corner" "${latencies[$corner]}" "$pairs" "$netlist" "$node_netlist"
    local simulated=$?
    [ $simulated -eq 2 ] && problems+=("harness checks failed")
    if [ $simulated -ne 1 ]; then
        local files=()
        local pair
        for pair in $pairs; do
            files+=("${pair#*=}")
        done
        judge_timing "$corner" $(printf '%s\n' "${files[@]}" | awk '!seen[$0]++') || problems+=("timing report incomplete")
        [ "${violations:-1}" = 0 ] || problems+=("${violations:-unknown} timing check violations")
        local compared
        if ! compared=$(compare_run "$corner" rtl); then
            problems+=("$compared")
            grep -v -E '^[FHR] records:$' "$out/$corner.compare" | head -12
        fi
    else
        problems+=("simulation failed")
    fi
    if [ ${#problems[@]} -eq 0 ]; then
        echo "PASS" > "$out/$corner.result"
    else
        echo "FAIL ($(IFS=','; echo "${problems[*]}" | sed 's/,/, /g'))" > "$out/$corner.result"
    fi
}

for corner in "${corners[@]}"; do
    run_corner "$corner" > "$out/$corner.run" 2>&1 &
done
wait
status=0
summary=()
for corner in "${corners[@]}"; do
    cat "$out/$corner.run"
    result=$(cat "$out/$corner.result" 2> /dev/null || echo "FAIL (no result)")
    summary+=("$corner $result")
    case $result in PASS) ;; *) status=1 ;; esac
done

verdict=PASS
[ $status -eq 0 ] || verdict=FAIL
records="$(grep -c '^F ' "$out/rtl.trace") core cycles, $(grep -c '^H ' "$out/rtl.trace") hclk cycles and $(grep -c '^R ' "$out/rtl.trace") transfers compared"
result="GLS rag_top FUNC $verdict: $(IFS=';'; echo "${summary[*]}" | sed 's/;/; /g'), $records"
echo "$result" | tee "$out/result.txt"
exit $status
