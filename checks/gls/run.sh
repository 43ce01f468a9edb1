#!/bin/bash
# Gate-level simulation with delays of one level: run.sh rag_node NETLIST CHAINS CORNER=SDF...
#                                              or run.sh rag_top NETLIST CHAINS NODE_NETLIST NODE_CHAINS CORNER=SDF=NODE_SDF
#                                              or run.sh rag_top NETLIST CHAINS NODE_NETLIST NODE_CHAINS CORNER SCOPE=SDF...
# Outputs go to $GLS_OUT (default build/checks/gls/LEVEL).
set -u
cd "$(dirname "$0")/../.."

level=${1:-}
fail() {
    echo "GLS ${level:-?} FAIL: $*"
    exit 1
}

case "$level" in
    rag_node) [ $# -ge 4 ] || fail "usage: run.sh rag_node NETLIST CHAINS CORNER=SDF..." ;;
    rag_top)  [ $# -ge 6 ] || fail "usage: run.sh rag_top NETLIST CHAINS NODE_NETLIST NODE_CHAINS CORNER=SDF=NODE_SDF|CORNER SCOPE=SDF..." ;;
    *)        fail "usage: run.sh rag_node|rag_top ..." ;;
esac
netlist=$2
chains=$3
if [ "$level" = rag_node ]; then
    shift 3
else
    node_netlist=$4
    node_chains=$5
    shift 5
fi
runs=("$@")

# The partition's self-test takes the SRAM pin rule monitor and the array fault model of the testbench
bench=()
[ "$level" = rag_node ] && bench=(tb/rag_sram_monitor.sv tb/rag_sram_fault.sv)
for file in "$netlist" "$chains" ${node_netlist:-} ${node_chains:-} "${bench[@]}"; do
    [ -s "$file" ] || fail "missing or empty file $file"
done

SIMULATE=${GLS_SIMULATE:-tools/gls.sh}
out=${GLS_OUT:-build/checks/gls/$level}
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out"/*.log "$out"/*.summary "$out"/*.trace "$out"/*.violations "$out"/*.margins "$out"/result.txt

# Chain lengths and the clock pins of every chain flop
checks/scan_flush/chain_package.sh "$out/flush_chains.sv" "$level" "$chains" ${node_chains:-} 2> "$out/chains.err" \
    || fail "chain files: $(head -3 "$out/chains.err")"
checks/gls/probes.sh "$out/gls_probes.svh" "$level" "$chains" ${node_chains:-} 2> "$out/probes.err" \
    || fail "chain files: $(head -3 "$out/probes.err")"

# Kit models, with the SRAM's timing checks
KIT_REF=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
export SIM_LIBRARIES="$KIT_REF/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT_REF/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$KIT_REF/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
for model in $SIM_LIBRARIES; do
    [ -f "$model" ] || fail "kit model $model not found"
done

harness=gls_${level#rag_}
sources=("$out/flush_chains.sv" checks/scan_flush/flush_pattern.sv "$netlist" ${node_netlist:-} "${bench[@]}"
         "checks/gls/$harness.sv")

# $1 run name, $2 the scan input latencies (or none), then the simulator's SCOPE=SDF pairs, if any
simulate() {
    local name=$1 references=$2
    shift 2
    local started=$SECONDS
    local plusargs=(+trace="$out/$name.trace")
    if [ "$references" != none ]; then
        [ -s "$references" ] || fail "$name: missing or empty scan input latencies $references"
        plusargs+=(+scan_in_reference="$references")
    fi
    [ -n "${GLS_SCAN_IN_OFFSET_NS:-}" ] && plusargs+=(+scan_in_offset_ns="$GLS_SCAN_IN_OFFSET_NS")
    GLS_SDF="$*" GLS_VIOLATIONS="$out/$name.violations" $SIMULATE "$harness" "$out/$name.log" "$out/$name.summary" \
        -I "$out" "${sources[@]}" "${plusargs[@]}"
    local status=$?
    echo "$name: simulated in $((SECONDS - started)) s"
    case $status in
        0)   ;;
        124) fail "$name: simulation timed out, log in $out/$name.log" ;;
        127) fail "$name: simulator not found" ;;
        *)   tail -20 "$out/$name.log"; fail "$name: simulation ended with status $status, log in $out/$name.log" ;;
    esac
    grep -q "^GLS $level DONE" "$out/$name.log" || fail "$name: the harness did not finish, log in $out/$name.log"
}

# Every SDF file given must be read without a parse error and match every cell, and the run must report
# its timing checks. Sets violations.
judge_timing() {
    local name=$1
    shift
    local summary=$out/$name.summary
    local sdf
    for sdf in "$@"; do
        local line
        line=$(grep -m1 "^annotation $sdf " "$summary")
        [ -n "$line" ] || fail "$name: no annotation report for $sdf"
        grep "^parse $sdf " "$summary" | grep -v -q ' errors 0$' && fail "$name: $sdf not read cleanly"
        grep "^annotation $sdf " "$summary" | awk '$4 == 0 || $4 != $5 { exit 1 }' \
            || fail "$name: not every cell of $sdf matched"
        set -- $line
        local unresolved
        unresolved=$(sed -n "s|^unresolved $sdf wires ||p" "$summary" | head -1)
        [ -n "$unresolved" ] || fail "$name: no wire report for $sdf"
        echo "$name: $(basename "$sdf"): cell delays $7 of $8, wire delays ${10} of ${11} ($unresolved unresolved)," \
            "timing checks ${13} of ${14} applied"
    done
    violations=$(sed -n 's/^violations \([0-9]*\)$/\1/p' "$summary")
    [ -n "$violations" ] || fail "$name: no timing check report in $out/$name.log"
    grep -q 'not parsed' "$summary" && fail "$name: violation report not parsed"
    [ "$violations" -eq "$(wc -l < "$out/$name.violations")" ] || fail "$name: $violations violations counted, report differs"
    if [ "$violations" -gt 0 ]; then
        echo "$name: $violations timing check violations, first ones:"
        head -5 "$out/$name.violations" | sed 's/^/  /'
    fi
}

# $1 run, $2 reference run, $3 record kind (F functional, C capture): the records must be equal line by
# line, and none of the run's may hold an unknown.
compare_trace() {
    local name=$1 reference=$2 kind=$3
    local count
    count=$(grep -c "^$kind " "$out/$reference.trace")
    [ "$count" -gt 0 ] || fail "$reference: no $kind records"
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
            if (seen != total) { printf "  %d records, %d expected\n", seen, total; exit 1 }
            if (wrong || unknown) { printf "  %d of %d records differ, %d hold an unknown\n", wrong, total, unknown; exit 1 }
        }' "$out/$reference.trace" "$out/$name.trace"
}

# $1 run: the SRAM pin rules of the monitor must hold at both banks. They are judged only without delays,
# because the macro's four clock pins take the clock at different times once the tree's wires are in.
judge_rules() {
    local name=$1
    [ "$(grep -c '^SRAM bank [01]: ' "$out/$name.log")" -eq 2 ] || fail "$name: no SRAM monitor report for both banks"
    grep -q '^SRAM bank [01]: .* [1-9][0-9]* rule violations$' "$out/$name.log" \
        && fail "$name: SRAM pin rule violations, $(grep -m1 '^ERROR .*SRAM' "$out/$name.log")"
    return 0
}

status=0
summary=()
if [ "$level" = rag_node ]; then
    # References: the RTL for the functional run, the netlist without delays for the capture
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/rag_node.json"))["files"]))') \
        || fail "cannot read designs/rag_node.json"
    started=$SECONDS
    GLS_DEFINES=GLS_RTL $SIMULATE gls_node "$out/rtl.log" "$out/rtl.summary" $rtl "${bench[@]}" checks/gls/gls_node.sv \
        +trace="$out/rtl.trace" || fail "rtl: simulation failed, log in $out/rtl.log"
    grep -q "^GLS $level DONE" "$out/rtl.log" || fail "rtl: the harness did not finish, log in $out/rtl.log"
    echo "rtl: simulated in $((SECONDS - started)) s, $(grep '^functional run' "$out/rtl.log")"
    grep -q '^functional run: [0-9]* cycles, [1-9][0-9]* commits, [1-9][0-9]* samples' "$out/rtl.log" \
        || fail "rtl: the functional run commits no frame or releases no sample"
    grep -q "^GLS $level MBIST PASS" "$out/rtl.log" || fail "rtl: $(grep "^GLS $level MBIST" "$out/rtl.log")"
    grep "^GLS $level MBIST" "$out/rtl.log" | sed 's/^/rtl: /'
    judge_rules rtl
    simulate zero none
    grep -q "^GLS $level SHIFT PASS" "$out/zero.log" || fail "zero: $(grep "^GLS $level SHIFT" "$out/zero.log")"
    compare_trace zero rtl F || fail "zero: the functional run differs from the RTL's"
    grep -q "^GLS $level MBIST PASS" "$out/zero.log" || fail "zero: $(grep "^GLS $level MBIST" "$out/zero.log")"
    compare_trace zero rtl M || fail "zero: the self-test outputs differ from the RTL's"
    compare_trace zero rtl A || fail "zero: the self-test accesses differ from the RTL's"
    judge_rules zero

    for run in "${runs[@]}"; do
        corner=${run%%=*}
        sdf=${run#*=}
        [ -s "$sdf" ] || fail "missing or empty SDF $sdf"
        simulate "$corner" "$sdf.inputs" "gls_node.dut=$sdf"
        grep -E '^(mean clock|scan_in |chain [0-9]+:|self-test [0-9]+: |SRAM bank)' "$out/$corner.log" | sed "s/^/$corner: /"
        problems=()
        judge_timing "$corner" "$sdf"
        [ $violations -eq 0 ] || problems+=("$violations timing check violations")
        grep -q "^GLS $level SHIFT PASS" "$out/$corner.log" || problems+=("shift wrong")
        compare_trace "$corner" zero C || problems+=("capture differs from the netlist without delays")
        compare_trace "$corner" rtl F || problems+=("functional run differs from the RTL's")
        grep -q "^GLS $level MBIST PASS" "$out/$corner.log" || problems+=("self-test wrong")
        compare_trace "$corner" zero M || problems+=("self-test outputs differ from the netlist without delays")
        compare_trace "$corner" zero A || problems+=("self-test accesses differ from the netlist without delays")
        if [ ${#problems[@]} -eq 0 ]; then
            summary+=("$corner PASS")
        else
            summary+=("$corner FAIL ($(IFS=,; echo "${problems[*]}" | sed 's/,/, /g'))")
            status=1
        fi
    done
    records="$(grep -c '^C ' "$out/zero.trace") capture bits, $(grep -c '^F ' "$out/rtl.trace") functional cycles"
    records="$records, 2 self-tests in $(grep -c '^M ' "$out/zero.trace") cycles"
else
    # SDF by scope: the top's own at gls_top.dut and the partition's at each u_nodeN, or any other list
    if [ ${#runs[@]} -eq 1 ]; then
        corner=${runs[0]%%=*}
        rest=${runs[0]#*=}
        scopes=("gls_top.dut=${rest%%=*}")
        for group in 0 1 2 3; do
            scopes+=("gls_top.dut.u_node$group=${rest#*=}")
        done
    else
        corner=${runs[0]}
        scopes=("${runs[@]:1}")
    fi
    sdf_files=()
    references=
    for pair in "${scopes[@]}"; do
        file=${pair#*=}
        [ "$file" != "$pair" ] || fail "not a SCOPE=SDF pair: $pair"
        [ -s "$file" ] || fail "missing or empty SDF $file"
        [[ " ${sdf_files[*]} " == *" $file "* ]] || sdf_files+=("$file")
        [ "${pair%%=*}" = gls_top.dut ] && references=${GLS_SCAN_IN_REFERENCES:-$file.inputs}
    done
    [ -n "$references" ] || fail "no SDF for scope gls_top.dut"

    # Clock and data pins of every partition's link flops, whose arrivals the capture run reports
    watched=$(grep -o '^ *sg13g2_[a-z0-9_]* \\link_[a-z]*\(\[[0-9]*\]\)\?\$_[A-Z0-9_]* ' "$node_netlist" | awk '{ print substr($2, 2) }' | sort -u)
    [ -n "$watched" ] || fail "no link flops in $node_netlist"
    for group in 0 1 2 3; do
        for flop in $watched; do
            echo "u_node$group/$flop"
        done
    done | awk -v COUNT=$((4 * $(echo "$watched" | wc -l))) '
        BEGIN {
            print "// Written by checks/gls/run.sh from the partition netlist"
            print "localparam int WATCH_COUNT = " COUNT ";"
            print "wire [WATCH_COUNT-1:0] watch_clock;"
            print "wire [WATCH_COUNT-1:0] watch_data;"
        }
        {
            name[NR - 1] = $1
            split($1, part, "/")
            printf "assign watch_clock[%d] = dut.%s.\\%s .CLK;\n", NR - 1, part[1], part[2]
            printf "assign watch_data[%d] = dut.%s.\\%s .D;\n", NR - 1, part[1], part[2]
        }
        END {
            printf "localparam string WATCH_NAME [WATCH_COUNT] = {"
            for (i = 0; i < NR; i++) printf "%s\"%s\"", (i ? ", " : ""), name[i]
            print "};"
        }' > "$out/gls_watch.svh" || fail "cannot write $out/gls_watch.svh"

    # The same harness without delays gives the reference of every captured bit. Its inputs change at
    # the same latencies, so that no input races a clock edge.
    simulate zero "$references"
    grep -q "^GLS $level SHIFT PASS" "$out/zero.log" || fail "zero: $(grep "^GLS $level SHIFT" "$out/zero.log")"
    bits=$(grep -c '^C ' "$out/zero.trace")
    [ "$bits" -eq "$(sed -n 's/^capture: \([0-9]*\) chain flops unloaded$/\1/p' "$out/zero.log")" ] \
        || fail "zero: $bits capture bits written, not one a chain flop"
    grep '^C .*[xXzZ]$' "$out/zero.trace" > "$out/zero.unknown"
    [ -s "$out/zero.unknown" ] && echo "zero: $(wc -l < "$out/zero.unknown") captured bits unknown without delays"

    simulate "$corner" "$references" "${scopes[@]}"
    grep -E '^(mean clock|scan_in |chain [0-9]+:|capture edge)' "$out/$corner.log" | sed "s/^/$corner: /"
    problems=()
    judge_timing "$corner" "${sdf_files[@]}"
    [ $violations -eq 0 ] || problems+=("$violations timing check violations")
    grep -q "^GLS $level SHIFT PASS" "$out/$corner.log" || problems+=("shift wrong")
    compare_trace "$corner" zero C || problems+=("capture differs from the netlist without delays")

    # Hold margin of the link flops in the capture frame, the least first, and of the path that the flat
    # timing gives the least slack
    path_flop=${GLS_CAPTURE_PATH:-u_node1/link_data[27]\$_DFF_PN0_}
    if checks/gls/capture_margin.py "$out/$corner.log" "${scopes[@]}" > "$out/$corner.margins" 2> "$out/margins.err"; then
        grep -F -m1 "margin $path_flop:" "$out/$corner.margins" | sed "s/^/$corner: path /"
        head -3 "$out/$corner.margins" | sed "s/^/$corner: least /"
        least=$(head -1 "$out/$corner.margins" | sed -n 's/.*, margin \([-0-9.]*\) ns$/\1/p')
        [ -n "$least" ] || problems+=("no capture hold margin")
        awk -v M="${least:-0}" 'BEGIN { exit !(M < 0) }' && problems+=("capture hold margin $least ns")
    else
        cat "$out/$corner.margins" "$out/margins.err" | tail -3 | sed "s/^/$corner: /"
        problems+=("capture hold margins not measured")
    fi

    if [ ${#problems[@]} -eq 0 ]; then
        summary+=("$corner PASS")
    else
        summary+=("$corner FAIL ($(IFS=,; echo "${problems[*]}" | sed 's/,/, /g'))")
        status=1
    fi
    records="$(sed -n "s/^GLS $level SHIFT [A-Z]*: //p" "$out/$corner.log"), $bits capture bits"
    [ -n "${least:-}" ] && records="$records, least capture hold margin $least ns"
fi
verdict=PASS
[ $status -eq 0 ] || verdict=FAIL
result="GLS $level $verdict: $(IFS=';'; echo "${summary[*]}" | sed 's/;/; /g'), $records"
echo "$result" | tee "$out/result.txt"
exit $status
