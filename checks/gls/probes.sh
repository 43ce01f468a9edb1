#!/bin/bash
# Clock pins of every chain flop, for the harnesses: probes.sh OUT rag_node CHAINS
#                                                 or probes.sh OUT rag_top CHAINS NODE_CHAINS
# At the top the flops of partition u_nodeG come first, group by group, then the top's own.
set -u

out=$1
level=$2
chains=$3

# $1 instance prefix, $2 chain file
flops() {
    awk -v PREFIX="$1" '
        /^  [^ ]/ && $NF != "lockup" {
            name = $1
            gsub(/\\\[/, "[", name)
            gsub(/\\\]/, "]", name)
            printf "%s\\%s .CLK\n", PREFIX, name
        }' "$2"
}

pins=$(mktemp) || exit 1
trap 'rm -f "$pins"' EXIT
starts=0
if [ "$level" = rag_node ]; then
    flops "dut." "$chains" > "$pins" || exit 1
else
    for group in 0 1 2 3; do
        flops "dut.u_node$group." "$4" >> "$pins" || exit 1
        starts="$starts, $(wc -l < "$pins")"
    done
    flops "dut." "$chains" >> "$pins" || exit 1
fi
count=$(wc -l < "$pins")
[ "$count" -gt 0 ] || { echo "no flops in $chains" >&2; exit 1; }

{
    echo "// Written by checks/gls/probes.sh from $chains${4:+ and $4}"
    echo "localparam int PROBE_COUNT = $count;"
    echo "localparam int PROBE_START [$(echo "$starts, $count" | tr ',' '\n' | wc -l)] = '{$starts, $count};"
    echo "wire [PROBE_COUNT-1:0] probe_clock;"
    awk '{ printf "assign probe_clock[%d] = %s %s;\n", NR - 1, $1, $2 }' "$pins"
} > "$out"
