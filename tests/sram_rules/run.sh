#!/bin/bash
# The SRAM pin rule monitor (tb/rag_sram_monitor.sv) and the array fault model (tb/rag_sram_fault.sv), seen
# to fail on each of their rules. For every case a copy of the checkout gets a scratch change, and the bench
# runs on it through sign-off's bench check; the run named for the case is then read.
#   scan       the wrapper reads its macro in scan mode (no ~scan_mode in the read enable). The disable run,
#              which ends in capture, must fail on the monitor's scan mode rule.
#   bist_scan  the wrapper raises BIST_EN in scan mode (texts here hold no @ or |, the separators). The disable run must fail on the scan mode rule of
#              the BIST pins.
#   bist_window  the controller never clears BIST_EN after its test. The join run, whose stream 0 runs
#              after its test, must fail on BIST_EN outside a test window.
#   bist_change  the controller clears BIST_EN one edge early, so the macro sees it fall right after the
#              last access. The idle run must fail on the rule of a BIST_EN change.
#   bist_clock the wrapper ties B_BIST_CLK low. The idle run must fail on the clock tie-off.
#   same_edge_bist  the wrapper also writes at each test read, the word that the read expects, on the row
#              that it reads. The kit's model returns the old word, the right one, so only the corruption
#              makes the reset_core run fail, with same-edge reads counted at u_buffer.
#   same_edge_bist_off  the same scratch with +sram_corrupt=0: the run must pass with the same-edge reads.
#   fault_byte the controller ignores the top byte of each word. The transition fault at bit 31 of the
#              output buffer in reset_hclk then goes unseen, and the run must fail on MBIST_STATUS.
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
# @ line that the failing run must print
CASES="scan@rtl/common/rag_sram_2p.sv@assign read_enable = rd_en & ~scan_mode;@assign read_enable = rd_en;@disable@1@fail@MEN high in scan mode (
same_edge@rtl/top/rag_out_fifo.sv@.wr_addr   (write_pointer),|.rd_addr   (read_pointer),@.wr_addr   (9'd0),|.rd_addr   (9'd0),@workload@1@fail@
same_edge_off@rtl/top/rag_out_fifo.sv@.wr_addr   (write_pointer),|.rd_addr   (read_pointer),@.wr_addr   (9'd0),|.rd_addr   (9'd0),@workload@0@pass@
bist_scan@rtl/common/rag_sram_2p.sv@assign test_select = bist_enable & ~scan_mode;@assign test_select = bist_enable ^ scan_mode;@disable@1@fail@BIST_EN or BIST_MEN high in scan mode
bist_window@rtl/common/rag_mbist.sv@end else if (state == LEAVE) begin@end else if (1'b0) begin@join@1@fail@BIST_EN high outside a self-test
bist_change@rtl/common/rag_mbist.sv@end else if (state == LEAVE) begin@end else if (state == DRAIN) begin@idle@1@fail@_BIST_EN changes from 1 to 0 with an enable
bist_clock@rtl/common/rag_sram_2p.sv@.B_BIST_CLK  (clk),@.B_BIST_CLK  (1'b0),@idle@1@fail@A_CLK, A_BIST_CLK, B_CLK and B_BIST_CLK differ
same_edge_bist@rtl/common/rag_sram_2p.sv@.A_BIST_MEN  (test_write),|.A_BIST_WEN  (test_write),@.A_BIST_MEN  (test_write ^ test_read),|.A_BIST_WEN  (test_write ^ test_read),@reset_core@1@fail@
same_edge_bist_off@rtl/common/rag_sram_2p.sv@.A_BIST_MEN  (test_write),|.A_BIST_WEN  (test_write),@.A_BIST_MEN  (test_write ^ test_read),|.A_BIST_WEN  (test_write ^ test_read),@reset_core@0@pass@
fault_byte@rtl/common/rag_mbist.sv@assign mismatch[b] = word_valid && word[8*b +: 8]@assign mismatch[b] = word_valid && b % 4 != 3 && word[8*b +: 8]@reset_hclk@1@fail@read of 110 gave"

mkdir -p "$OUT" || { echo "SRAM rules FAIL: cannot make $OUT"; exit 1; }
OUT=$(realpath "$OUT")

run_case() {
    local name=$1 file=$2 written=$3 changed=$4 run=$5 corrupt=$6 expected=$7 message=$8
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
        *)
            if [ "$verdict" = fail ] && grep -qF -- "$message" "$log"; then
                echo "$name: the $run run failed with '$message' ($(grep -cF -- "$message" "$log") lines)" > "$result"
                echo caught >> "$result"
            else
                echo "$name: the $run run ended '$verdict' without '$message'" > "$result"
            fi ;;
    esac
}

# SRAM_RULES_JOBS cases at a time, each building with two threads
JOBS=${SRAM_RULES_JOBS:-4}
while IFS='@' read -r name file written changed run corrupt expected message; do
    rm -f "$OUT/$name.result"
    while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
        wait -n
    done
    run_case "$name" "$file" "$written" "$changed" "$run" "$corrupt" "$expected" "$message" &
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
echo "SRAM rules PASS: $total of $total cases as stated (scan mode rules, BIST_EN window, change and clock rules, same-edge reads on the functional and the BIST pins with and without the corruption, a fault that the test must find)"
