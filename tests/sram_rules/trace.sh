#!/bin/sh
# Whether a same-edge read's word reaches any output, on the RTL:
#   trace.sh BENCH_DIR OUT
# BENCH_DIR is the bench folder of a sign-off run (signoff run CONFIG --only design,bench --out X gives
# X/bench). The bench is built again from that run's build line with a sampler added, and each of the
# bench's runs is repeated with the monitor's corruption on and off. Every output of rag_top and of the four
# partitions is compared in every nanosecond; both runs must end BENCH PASS and no sampled output may
# differ. Each same-edge read is printed with its macro, row and time.
set -eu

[ $# -eq 2 ] || { echo "usage: trace.sh BENCH_DIR OUT"; exit 2; }
bench=$(cd "$1" && pwd)
out=$2
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$bench/build.log.cmd
[ -f "$build" ] || { echo "SRAM trace FAIL: no bench build in $bench"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)

signals="dut.up_data dut.up_valid dut.up_sof dut.up_eof dut.ahb_hrdata dut.ahb_hreadyout dut.ahb_hresp dut.scan_out"
for node in 0 1 2 3; do
    for port in hold smp_valid smp_i smp_q st_commit st_ts st_bad st_discard st_locked scan_out; do
        signals="$signals dut.u_node$node.$port"
    done
done

# The sampler runs on a timer of its own, as in tests/mutant_trace/run.sh, so that it does not change the
# simulator's order of evaluation at clock edges.
{
    echo "    logic [1023:0] trace_last [\$];"
    echo "    initial begin"
    for signal in $signals; do
        echo "        trace_last.push_back('0);"
    done
    echo "        #0.5;"
    echo "        forever begin"
    index=0
    for signal in $signals; do
        echo "            if ((1024'(rag_tb.$signal) !== trace_last[$index]) || \$realtime < 1.0) begin"
        echo "                trace_last[$index] = 1024'(rag_tb.$signal);"
        echo "                \$display(\"SAMPLE %0d $signal %h\", \$rtoi(\$realtime * 1000.0), rag_tb.$signal);"
        echo "            end"
        index=$((index + 1))
    done
    echo "            #1.0;"
    echo "        end"
    echo "    end"
} > "$out/sampler.sv"
awk -v sampler="$out/sampler.sv" '
    { lines[NR] = $0 }
    /^endmodule/ { last = NR }
    END {
        for (i = 1; i < last; i++) print lines[i]
        while ((getline line < sampler) > 0) print line
        for (i = last; i <= NR; i++) print lines[i]
    }' "$root/tb/rag_tb.sv" > "$out/rag_tb.sv"

source_root=$(sed -n 's/^cd \([^ ]*\) &&.*/\1/p' "$build")
sed -e "s|^cd [^ ]* &&|cd $root \&\&|" \
    -e "s|$source_root/tb/rag_tb.sv|$out/rag_tb.sv|" \
    -e "s|$source_root/|$root/|g" \
    -e "s|--Mdir [^ ]*|--Mdir $out/obj|" "$build" > "$out/build.sh"
grep -q "$out/rag_tb.sv" "$out/build.sh" || { echo "SRAM trace FAIL: the bench copy is not in the build"; exit 1; }
grep -q "models.sv" "$out/build.sh" || { echo "SRAM trace FAIL: the build has no macro models"; exit 1; }
(sh "$out/build.sh" && make -s -C "$out/obj" -f Vbench.mk -j "${TRACE_JOBS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1) \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "SRAM trace FAIL: bench build failed"; exit 1; }

failed=0
runs=0
for command in "$bench"/run.*.log.cmd; do
    [ -f "$command" ] || continue
    run=$(basename "$command" .log.cmd)
    run=${run#run.}
    arguments=$(sed -n 's/.*\/bench \(.*\)$/\1/p' "$command")
    [ -n "$arguments" ] || { echo "$run: cannot read $command"; failed=$((failed + 1)); continue; }
    runs=$((runs + 1))
    (cd "$root" && "$out/obj/bench" $arguments +sram_show > "$out/$run.on.log" 2>&1) || true
    (cd "$root" && "$out/obj/bench" $arguments +sram_corrupt=0 > "$out/$run.off.log" 2>&1) || true
    verdicts=""
    for side in on off; do
        if grep -q "^BENCH PASS" "$out/$run.$side.log" && ! grep -q "^BENCH FAIL" "$out/$run.$side.log"; then
            verdicts="$verdicts $side:PASS"
        else
            verdicts="$verdicts $side:FAIL"
            failed=$((failed + 1))
        fi
    done
    compared=$(python3 "$root/tests/mutant_trace/compare_samples.py" "$out/$run.on.log" "$out/$run.off.log" \
               > "$out/$run.differ.txt" 2>&1 && tail -n 1 "$out/$run.differ.txt") || compared="no comparison"
    case $compared in
        *" signals sampled, 0 differ") ;;
        *) failed=$((failed + 1)) ;;
    esac
    reads=$(grep -c "same-edge read of row" "$out/$run.on.log" || true)
    echo "$run:$verdicts, $reads same-edge reads, $compared"
    grep "same-edge read of row" "$out/$run.on.log" | sed 's/^/    /' || true
    for side in on off; do
        grep -v "^SAMPLE " "$out/$run.$side.log" > "$out/$run.$side.txt" || true
        rm -f "$out/$run.$side.log"
    done
done
[ $runs -gt 0 ] || { echo "SRAM trace FAIL: no runs in $bench"; exit 1; }
if [ $failed -ne 0 ]; then
    echo "SRAM trace FAIL: $failed results of $runs runs not as required"
    exit 1
fi
echo "SRAM trace PASS: $runs runs, no output differs with the same-edge reads corrupted"
