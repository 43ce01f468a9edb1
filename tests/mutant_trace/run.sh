#!/bin/sh
# Trace of one surviving mutant against the unmutated design, in the mutant's own run:
#   run.sh MUTANTS_DIR NUMBER OUT [SIGNAL...]
# MUTANTS_DIR is the mutants folder of a sign-off run. The mutant's run (runs/NUMBER.log.cmd) is repeated on
# that run's mutated netlist with and without the mutant, and every output of rag_top, and of each partition
# where the partition is the mutated level, is compared in every nanosecond. The netlist keeps no other RTL
# names. More signals of the netlist can be named below rag_tb (such as dut.u_node0.u_bank0.rd_data).
set -eu

[ $# -ge 3 ] || { echo "usage: run.sh MUTANTS_DIR NUMBER OUT [SIGNAL...]"; exit 2; }
mutants=$(cd "$1" && pwd)
number=$2
out=$3
shift 3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

command=$mutants/runs/$number.log.cmd
build=$mutants/bench0/build.log.cmd
[ -f "$command" ] || { echo "no run of mutant $number in $mutants"; exit 1; }
[ -f "$build" ] || { echo "no bench build in $mutants"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Signals
signals="dut.up_data dut.up_valid dut.up_sof dut.up_eof dut.ahb_hrdata dut.ahb_hreadyout dut.ahb_hresp dut.scan_out"
if grep -q "^module rag_node" "$mutants/mutated.v"; then
    for node in 0 1 2 3; do
        for port in hold smp_valid smp_i smp_q st_commit st_ts st_bad st_discard st_locked scan_out \
                    mbist_done mbist_fail mbist_fail_row mbist_fail_bank; do
            signals="$signals dut.u_node$node.$port"
        done
    done
fi
signals="$signals $*"

# The sampler runs on a timer of its own. A process woken by a clock edge that reads the register port's
# outputs changes the simulator's order of evaluation there, and with it the bench's run.
{
    echo "    logic [1023:0] trace_last [\$];"
    echo "    initial begin"
    echo "        if (\$test\$plusargs(\"trace\")) begin"
    count=0
    for signal in $signals; do
        echo "            trace_last.push_back('0);"
        count=$((count + 1))
    done
    echo "            #0.5;"
    echo "            forever begin"
    index=0
    for signal in $signals; do
        echo "                if ((1024'(rag_tb.$signal) !== trace_last[$index]) || \$realtime < 1.0) begin"
        echo "                    trace_last[$index] = 1024'(rag_tb.$signal);"
        echo "                    \$display(\"SAMPLE %0d $signal %h\", \$rtoi(\$realtime * 1000.0), rag_tb.$signal);"
        echo "                end"
        index=$((index + 1))
    done
    echo "                #1.0;"
    echo "            end"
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

# Build: the sign-off build line with this checkout, the bench copy and a folder of its own
source_root=$(sed -n 's/^cd \([^ ]*\) &&.*/\1/p' "$build")
sed -e "s|^cd [^ ]* &&|cd $root \&\&|" \
    -e "s|$source_root/tb/rag_tb.sv|$out/rag_tb.sv|" \
    -e "s|$source_root/|$root/|g" \
    -e "s|--Mdir [^ ]*|--Mdir $out/obj|" "$build" > "$out/build.sh"
grep -q "$out/rag_tb.sv" "$out/build.sh" || { echo "the bench copy is not in the build"; exit 1; }
(sh "$out/build.sh" && make -s -C "$out/obj" -f Vbench.mk -j "${TRACE_JOBS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1) \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "bench build failed"; exit 1; }

# The mutant's run, then the same run without it
arguments=$(sed -n 's/.*test=[^ ]*\.sh \(.*\)/\1/p' "$command")
[ -n "$arguments" ] || { echo "cannot read the run of $command"; exit 1; }
reference_arguments=$(echo "$arguments" | sed 's/+signoff_mutant=[0-9]*//')
echo "mutant $number, run: $arguments"
(cd "$root" && "$out/obj/bench" $arguments +trace > "$out/mutant.log" 2>&1) || true
(cd "$root" && "$out/obj/bench" $reference_arguments +trace > "$out/reference.log" 2>&1) || true
for run in mutant reference; do
    if grep -q "^BENCH PASS" "$out/$run.log"; then
        echo "$run run: BENCH PASS"
    else
        echo "$run run: $(grep -m1 -E 'BENCH FAIL|ERROR|Error' "$out/$run.log" || echo 'no BENCH PASS')"
    fi
done
python3 "$here/compare_samples.py" "$out/mutant.log" "$out/reference.log" > "$out/differ.txt"
tail -n 1 "$out/differ.txt"
for run in mutant reference; do
    grep -v "^SAMPLE " "$out/$run.log" > "$out/$run.txt" || true
    rm -f "$out/$run.log"
done
