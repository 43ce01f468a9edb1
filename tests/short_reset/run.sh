#!/bin/bash
# Short register port resets of rag_top: run.sh rtl
#                                        run.sh netlist TOP_NETLIST NODE_NETLIST
#                                        run.sh sdf TOP_NETLIST NODE_NETLIST CORNER SCOPE=SDF...
# SCOPE is a path below the harness (dut, dut.u_node0). SHORT_RESET_SETS picks the sets (sweep, boundary),
# SHORT_RESET_ARGS adds plusargs to every set, and outputs go to $SHORT_RESET_OUT.
set -u
cd "$(dirname "$0")/../.."

mode=${1:-}
fail() {
    echo "SHORT RESET ${mode:-?} FAIL: $*"
    exit 1
}

case "$mode" in
    rtl)     [ $# -eq 1 ] || fail "usage: run.sh rtl" ;;
    netlist) [ $# -eq 3 ] || fail "usage: run.sh netlist TOP_NETLIST NODE_NETLIST" ;;
    sdf)     [ $# -ge 5 ] || fail "usage: run.sh sdf TOP_NETLIST NODE_NETLIST CORNER SCOPE=SDF..." ;;
    *)       fail "usage: run.sh rtl|netlist|sdf ..." ;;
esac

out=${SHORT_RESET_OUT:-build/short_reset/$mode}
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.log "$out"/*.summary "$out"/*.violations "$out"/*.tchk "$out"/result.txt

# Sets of cases
# The sweep covers 4 to 40 ns at five phases of the rise against hclk, six
# windows of the fall against clk_core, four points of the status read and
# both request values. The boundary set looks closer at the shortest pulses
# that rise 1 to 2 ns before an hclk edge, where a stale read was found.
declare -A set_args
set_args[sweep]=""
set_args[boundary]="+lengths=4,4.25,4.5,4.75,5,5.25,5.5,6 +phases=8,8.5,9 +core_phases=0,0.25,0.5,0.75,1,1.25,1.5,2
                    +core_window=0.25"
sets=${SHORT_RESET_SETS:-sweep boundary}

# Kit models
KIT_REF=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
export SIM_LIBRARIES="$KIT_REF/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT_REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $SIM_LIBRARIES; do
    [ -f "$model" ] || fail "kit model $model not found"
done

# Design files
harness=tests/short_reset/short_reset_top.sv
timing=()
if [ "$mode" = rtl ]; then
    sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rag_top.json"))["files"]))') \
        || fail "cannot read designs/rag_top.json"
    simulator=tools/simulate.sh
else
    for file in "$2" "$3"; do
        [ -s "$file" ] || fail "missing or empty netlist $file"
    done
    sources="$2 $3"
    top_netlist=$2
    node_netlist=$3
    simulator=tools/simulate.sh
    defines=-DNETLIST
    if [ "$mode" = sdf ]; then
        export GLS_DEFINES=NETLIST
        defines=""
        corner=$4
        shift 4
        # The timing checks of the synchronizer first stages in the crossing lists come off a copy of each file
        checks/gls/sync_stages.py --top-toml signoff/rag_top.common.toml --node-toml signoff/rag_node.common.toml \
            --top-netlist "$top_netlist" --node-netlist "$node_netlist" -o "$out/sync_stages.txt" > "$out/sync_stages.log" 2>&1 \
            || fail "synchronizer stages: $(tail -3 "$out/sync_stages.log")"
        pairs=()
        for pair in "$@"; do
            [ -s "${pair#*=}" ] || fail "missing or empty SDF ${pair#*=}"
            pairs+=("short_reset_top.$pair")
        done
        copies=$(checks/gls/drop_checks.py --root short_reset_top.dut "$out/sync_stages.txt" "$out/sdf" "${pairs[@]}" \
            2> "$out/sdf.log") || fail "cannot copy the SDF: $(tail -3 "$out/sdf.log")"
        echo "$(cat "$out/sync_stages.log"); $(tail -1 "$out/sdf.log")"
        read -r -a timing <<< "$copies"
        simulator=tools/gls.sh
    fi
fi

# Every SDF file must be read without a parse error and match every cell, and
# no timing check may fire.
judge_timing() {
    local name=$1
    local summary=$out/$name.summary
    local pair file line
    for pair in "${timing[@]}"; do
        file=${pair#*=}
        line=$(grep -m1 "^annotation $file " "$summary")
        [ -n "$line" ] || { echo "no annotation report for $file"; return 1; }
        grep "^parse $file " "$summary" | grep -v -q ' errors 0$' && { echo "$file not read cleanly"; return 1; }
        echo "$line" | awk '$4 == 0 || $4 != $5 { exit 1 }' || { echo "not every cell of $file matched"; return 1; }
    done
    local violations
    violations=$(sed -n 's/^violations \([0-9]*\)$/\1/p' "$summary")
    [ -n "$violations" ] || { echo "no timing check report"; return 1; }
    grep -q 'not parsed' "$summary" && { echo "violation report not parsed"; return 1; }
    [ "$violations" -eq "$(wc -l < "$out/$name.violations")" ] || { echo "violation count and report differ"; return 1; }
    echo "$name: $violations timing check violations"
    if [ "$violations" -gt 0 ]; then
        awk '{ count[$2 " " $4]++ } END { for (key in count) print "  " count[key], key }' "$out/$name.violations" \
            | sort -k2 | head -10
        echo "$violations timing check violations"
        return 1
    fi
}

status=0
results=()
for set in $sets; do
    [ -n "${set_args[$set]+x}" ] || fail "no set $set"
    started=$SECONDS
    log=$out/$set.log
    # shellcheck disable=SC2086
    SIM_THREADS=${SIM_THREADS:-4} GLS_SDF="${timing[*]:-}" GLS_VIOLATIONS="$out/$set.violations" \
        $simulator short_reset_top "$log" $([ "$mode" = sdf ] && echo "$out/$set.summary") \
        ${defines:-} $sources $harness ${set_args[$set]} ${SHORT_RESET_ARGS:-}
    code=$?
    echo "$set: simulated in $((SECONDS - started)) s"
    case $code in
        0)   ;;
        124) fail "$set: simulation timed out, log in $log" ;;
        127) fail "$set: simulator not found" ;;
        *)   tail -20 "$log"; fail "$set: simulation ended with status $code, log in $log" ;;
    esac
    grep -q '^SHORT RESET DONE' "$log" || fail "$set: the harness did not finish, log in $log"
    sed -n 's/^SUMMARY /  /p' "$log"
    grep '^first transfer taken' "$log" | sed 's/^/  /'
    problems=()
    result=$(grep -m1 '^SHORT RESET \(PASS\|FAIL\)' "$log")
    [ -n "$result" ] || fail "$set: no result line in $log"
    case "$result" in
        "SHORT RESET PASS: "*) ;;
        *) grep '^  length' "$log"; problems+=("${result#SHORT RESET FAIL: } fail their stated outcome") ;;
    esac
    if [ "$mode" = sdf ]; then
        reason=$(judge_timing "$set") || problems+=("$(echo "$reason" | tail -1)")
        echo "$reason" | sed '$d'
    fi
    cases=$(sed -n 's/^SHORT RESET \(PASS\|FAIL\): \([0-9]* of \)\{0,1\}\([0-9]*\) cases.*/\3/p' "$log")
    if [ ${#problems[@]} -eq 0 ]; then
        results+=("$set $cases cases")
    else
        results+=("$set $cases cases FAIL ($(IFS=,; echo "${problems[*]}" | sed 's/,/, /g'))")
        status=1
    fi
done

verdict=PASS
[ $status -eq 0 ] || verdict=FAIL
line="SHORT RESET $mode${corner:+ $corner} $verdict: $(IFS=';'; echo "${results[*]}" | sed 's/;/; /g')"
echo "$line" | tee "$out/result.txt"
exit $status
