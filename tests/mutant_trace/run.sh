#!/bin/sh
# Trace of one surviving mutant against the unmutated design, in the mutant's own run:
#   run.sh MUTANTS_DIR NUMBER OUT [SCOPE FILE LINE SED]
# MUTANTS_DIR is the mutants folder of a sign-off run. The mutant's run (runs/NUMBER.log.cmd) is repeated twice
# on the sign-off run's mutated netlist, with and without the mutant, and every port is compared in every
# change. The netlist keeps no other RTL names, so with SCOPE, FILE, LINE and SED the same change is also made
# by hand in a copy of the RTL (sed expression SED on line LINE of FILE), and the signals are compared by name
# between that copy and the RTL as it stands. SCOPE (such as dut.u_node2) is handed to $dumpvars, which the
# simulator takes as the whole design.
set -eu

[ $# -eq 3 ] || [ $# -eq 7 ] || { echo "usage: run.sh MUTANTS_DIR NUMBER OUT [SCOPE FILE LINE SED]"; exit 2; }
mutants=$(cd "$1" && pwd)
number=$2
out=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
jobs=${TRACE_JOBS:-4}

command=$mutants/runs/$number.log.cmd
build=$mutants/bench0/build.log.cmd
rtl_build=$mutants/../bench/build.log.cmd
[ -f "$command" ] || { echo "no run of mutant $number in $mutants"; exit 1; }
[ -f "$build" ] || { echo "no bench build in $mutants"; exit 1; }
mkdir -p "$out"
out=$(cd "$out" && pwd)

# $1 bench copy to write, $2 lines of $dumpvars
bench_copy() {
    awk -v dumps="$2" '
        { lines[NR] = $0 }
        /^endmodule/ { last = NR }
        END {
            for (i = 1; i < last; i++) print lines[i]
            print "    initial begin"
            print "        string trace_file;"
            print "        if ($value$plusargs(\"trace_file=%s\", trace_file)) begin"
            print "            $dumpfile(trace_file);"
            printf "%s", dumps
            print "        end"
            print "    end"
            for (i = last; i <= NR; i++) print lines[i]
        }' "$root/tb/rag_tb.sv" > "$1"
}

# $1 sign-off build line, $2 folder, $3 more sed expressions, $4 bench copy. The line is taken with this checkout, the bench
# copy, tracing of every net and a folder of its own.
build_bench() {
    source_root=$(sed -n 's/^cd \([^ ]*\) &&.*/\1/p' "$1")
    sed -e "s|^cd [^ ]* &&|cd $root \&\&|" \
        -e "s|$source_root/tb/rag_tb.sv|$4|" \
        -e "s|$source_root/|$root/|g" \
        -e "s|--Mdir [^ ]*|--Mdir $2/obj --trace|" \
        -e "$3" "$1" > "$2/build.sh"
    (sh "$2/build.sh" && make -s -C "$2/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1) \
        > "$2/build.log" 2>&1 || { tail -20 "$2/build.log"; echo "bench build failed in $2"; exit 1; }
}

# $1 folder of the mutant's build, $2 its plusargs, $3 folder of the reference build, $4 its plusargs
compare_runs() {
    (cd "$root" && "$1/obj/bench" $2 +trace_file="$1/mutant.vcd" > "$1/mutant.log" 2>&1) || true
    (cd "$root" && "$3/obj/bench" $4 +trace_file="$1/reference.vcd" > "$1/reference.log" 2>&1) || true
    for run in mutant reference; do
        grep -q "^BENCH PASS" "$1/$run.log" \
          || echo "$run run in $1: $(grep -m1 -E 'BENCH FAIL|ERROR|Error' "$1/$run.log" || echo 'no BENCH PASS')"
    done
    python3 "$here/compare_vcd.py" "$1/mutant.vcd" "$1/reference.vcd" "$1/signals.txt" > "$1/differ.txt"
    rm -f "$1/mutant.vcd" "$1/reference.vcd"
}

arguments=$(sed -n 's/.*test=[^ ]*\.sh \(.*\)/\1/p' "$command")
[ -n "$arguments" ] || { echo "cannot read the run of $command"; exit 1; }
reference_arguments=$(echo "$arguments" | sed 's/+signoff_mutant=[0-9]*//')
echo "mutant $number, run: $arguments"

# Mutated netlist
mkdir -p "$out/netlist"
# The netlist keeps the names of the ports alone: the ports of rag_top, and those of each partition where it
# stands as an instance of its own.
dumps="            \$dumpvars(1, rag_tb.dut);\n"
if grep -q "^module rag_node" "$mutants/mutated.v"; then
    for node in 0 1 2 3; do
        dumps="$dumps            \$dumpvars(1, rag_tb.dut.u_node$node);\n"
    done
fi
bench_copy "$out/netlist/rag_tb.sv" "$dumps"
build_bench "$build" "$out/netlist" "" "$out/netlist/rag_tb.sv"
compare_runs "$out/netlist" "$arguments" "$out/netlist" "$reference_arguments"
echo "netlist: $(tail -n 1 "$out/netlist/differ.txt")"

# The same change in a copy of the RTL
if [ $# -eq 7 ]; then
    scope=$4
    file=$5
    line=$6
    expression=$7
    mkdir -p "$out/rtl"
    [ -f "$root/$file" ] || { echo "no $file"; exit 1; }
    sed "${line}s${expression}" "$root/$file" > "$out/rtl/$(basename "$file")"
    if cmp -s "$root/$file" "$out/rtl/$(basename "$file")"; then
        echo "the change to line $line of $file changed nothing"; exit 1
    fi
    diff "$root/$file" "$out/rtl/$(basename "$file")" > "$out/rtl/change.diff" || true
    [ -f "$rtl_build" ] || { echo "no RTL bench build beside $mutants"; exit 1; }
    bench_copy "$out/rtl/rag_tb.sv" "            \$dumpvars(0, rag_tb.$scope);\n"
    # The mutant check reads the RTL without assertions, so the copies are built without them too
    build_bench "$rtl_build" "$out/rtl" "s|--Mdir|--no-assert --Mdir|; s| $root/$file | $out/rtl/$(basename "$file") |" "$out/rtl/rag_tb.sv"
    grep -q "$out/rtl/$(basename "$file")" "$out/rtl/build.sh" || { echo "the RTL copy is not in the build"; exit 1; }
    mkdir -p "$out/rtl_reference"
    build_bench "$rtl_build" "$out/rtl_reference" "s|--Mdir|--no-assert --Mdir|" "$out/rtl/rag_tb.sv"
    rtl_arguments=$(echo "$reference_arguments" | sed 's/+verilator+rand+reset+[0-9]*/+verilator+rand+reset+1/')
    compare_runs "$out/rtl" "$rtl_arguments" "$out/rtl_reference" "$rtl_arguments"
    echo "rtl: $(tail -n 1 "$out/rtl/differ.txt")"
fi
