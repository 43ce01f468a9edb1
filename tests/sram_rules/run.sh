#!/bin/bash
# The SRAM pin rule monitor (tb/rag_sram_monitor.sv), seen to fail on each of its two rules.
# For every case a copy of the checkout gets a scratch change, and the bench runs on it through sign-off's
# bench check; the run named for the case is then read.
#   scan       the wrapper reads its macro in scan mode (no ~scan_mode in the read enable). The disable run,
#              which ends in capture, must fail on the monitor's scan mode rule.
#   same_edge  the output buffer keeps every word in row 0. In the workload run (never more than one word
#              waiting) each word is then read at the edge that writes the next word into the same row,
#              which the kit's model answers with the old word, the right one. With the corruption on the
#              run must fail, with at least one same-edge read counted at u_buffer.
#   same_edge_off  the same scratch with +sram_corrupt=0: the run must pass, with the same-edge reads
#              counted, which shows what the ideal model hides.
# A case passes only when its run ends as stated; the script fails if any case does not, or cannot run.
# SRAM_RULES_UNCHANGED=1 leaves the RTL as written, a bad input on which the script must fail.
set -u
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
OUT=${SRAM_RULES_OUT:-build/sram_rules}
SIGNOFF=${SIGNOFF:-signoff}
UNCHANGED=${SRAM_RULES_UNCHANGED:-0}

# name @ file @ as written @ scratch change (| separates several) @ run @ corruption (1 or 0) @ expected
CASES="scan@rtl/common/rag_sram_2p.sv@assign read_enable = rd_en & ~scan_mode;@assign read_enable = rd_en;@disable@1@fail
same_edge@rtl/top/rag_out_fifo.sv@.wr_addr   (write_pointer),|.rd_addr   (read_pointer),@.wr_addr   (9'd0),|.rd_addr   (9'd0),@workload@1@fail
same_edge_off@rtl/top/rag_out_fifo.sv@.wr_addr   (write_pointer),|.rd_addr   (read_pointer),@.wr_addr   (9'd0),|.rd_addr   (9'd0),@workload@0@pass"

mkdir -p "$OUT" || { echo "SRAM rules FAIL: cannot make $OUT"; exit 1; }
OUT=$(realpath "$OUT")

run_case() {
    local name=$1 file=$2 written=$3 changed=$4 run=$5 corrupt=$6 expected=$7
    local copy=$OUT/$name result=$OUT/$name.result
    rm -rf "$copy" && mkdir -p "$copy" || { echo "$name: cannot make $copy" > "$result"; return; }
    rsync -a --exclude build --exclude .git "$ROOT/" "$copy/"
    if [ "$UNCHANGED" = 1 ]; then
        changed=$written
    fi
    python3 - "$copy/$file" "$written" "$changed" <<'PY' || { echo "$name: text not found as written in $file" > "$result"; return; }
import sys
path, written, changed = sys.argv[1:]
text = open(path).read()
for old, new in zip(written.split("|"), changed.split("|")):
    if text.count(old) != 1:
        sys.exit(1)
    text = text.replace(old, new)
open(path, "w").write(text)
PY
    # The case's run alone, with the corruption as the case asks
    python3 - "$copy/designs/rag_top.json" "$run" "$corrupt" <<'PY' || { echo "$name: cannot set the run in the design file" > "$result"; return; }
import json, sys
path, run, corrupt = sys.argv[1:]
design = json.load(open(path))
runs = [p for p in design["bench"]["plusargs"] if p == f"+test={run}"]
if len(runs) != 1:
    sys.exit(1)
design["bench"]["plusargs"] = [runs[0] + ("" if corrupt == "1" else " +sram_corrupt=0")]
json.dump(design, open(path, "w"), indent=2)
PY
    (cd "$copy" && $SIGNOFF run signoff/rag_top.toml -j 2 --only design,bench --out "$copy/build/bench") > "$OUT/$name.log" 2>&1
    local log
    log=$(ls "$copy"/build/bench/bench/run.test="$run"*.log 2>/dev/null | grep -v '\.cmd$' | head -n 1)
    if [ -z "$log" ] || [ ! -s "$log" ]; then
        echo "$name: no log of the $run run" > "$result"
        return
    fi
    cp "$log" "$OUT/$name.run.log"
    local verdict=none
    # Sign-off's run log adds lines of its own after the bench's verdict
    grep -q "^BENCH PASS" "$log" && verdict=pass
    grep -qE "^BENCH FAIL|^ERROR|^%Error" "$log" && verdict=fail
    local buffer_reads
    buffer_reads=$(sed -n 's/^SRAM [^ ]*u_out_fifo\.u_buffer[^:]*: [0-9]* reads, \([0-9]*\) same-edge reads.*/\1/p' "$log")
    case $name in
        scan)
            if [ "$verdict" = fail ] && grep -q "MEN high in scan mode" "$log"; then
                echo "$name: the $run run failed on the scan mode rule ($(grep -c 'MEN high in scan mode' "$log") lines)" > "$result"
                echo caught >> "$result"
            else
                echo "$name: the $run run ended '$verdict' without the scan mode rule" > "$result"
            fi ;;
        same_edge*)
            if [ -z "$buffer_reads" ]; then
                echo "$name: no count of same-edge reads at u_buffer in the $run run" > "$result"
            elif [ "$buffer_reads" -eq 0 ]; then
                echo "$name: the $run run ended '$verdict' with no same-edge read at u_buffer" > "$result"
            elif [ "$verdict" = "$expected" ]; then
                echo "$name: the $run run ended '$verdict' as expected, $buffer_reads same-edge reads at u_buffer" > "$result"
                echo caught >> "$result"
            else
                echo "$name: the $run run ended '$verdict', '$expected' expected, $buffer_reads same-edge reads at u_buffer" > "$result"
            fi ;;
    esac
}

while IFS='@' read -r name file written changed run corrupt expected; do
    rm -f "$OUT/$name.result"
    run_case "$name" "$file" "$written" "$changed" "$run" "$corrupt" "$expected" &
done <<< "$CASES"
wait

failed=0
total=0
while IFS='@' read -r name rest; do
    total=$((total + 1))
    if [ ! -f "$OUT/$name.result" ]; then
        echo "$name: no result"
        failed=$((failed + 1))
        continue
    fi
    head -n 1 "$OUT/$name.result"
    grep -qx caught "$OUT/$name.result" || failed=$((failed + 1))
done <<< "$CASES"
if [ $failed -ne 0 ]; then
    echo "SRAM rules FAIL: $failed of $total cases not as stated"
    exit 1
fi
echo "SRAM rules PASS: $total of $total cases as stated (scan mode rule, same-edge read with and without the corruption)"
