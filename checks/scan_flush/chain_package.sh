#!/bin/bash
# Chain lengths of a level as a package for the harnesses: chain_package.sh OUT rag_node CHAINS
#                                                      or chain_package.sh OUT rag_top CHAINS NODE_CHAINS
# From the top, partition u_nodeG carries chains 4G to 4G+3 and the top's own chains are 16 to 19.
set -u
cd "$(dirname "$0")/../.."

out=$1
level=$2
chains=$3
lengths=$(mktemp) || exit 1
trap 'rm -f "$lengths"' EXIT

if [ "$level" = rag_node ]; then
    awk -v OFFSET=0 -f checks/scan_flush/chains.awk "$chains" > "$lengths" || exit 1
    expected=$(seq -s' ' 0 3)
else
    (
        for group in 0 1 2 3; do
            awk -v OFFSET=$((4 * group)) -f checks/scan_flush/chains.awk "$4" || exit 1
        done
        awk -v OFFSET=0 -f checks/scan_flush/chains.awk "$chains"
    ) > "$lengths" || exit 1
    expected=$(seq -s' ' 0 19)
fi
if [ "$(awk '{print $1}' "$lengths" | paste -sd' ')" != "$expected" ]; then
    echo "chains $(awk '{print $1}' "$lengths" | paste -sd' ') found, $expected expected" >&2
    exit 1
fi

{
    echo "// Written by checks/scan_flush/chain_package.sh from $chains${4:+ and $4}"
    echo "package flush_chains;"
    echo "    localparam int CHAIN_COUNT = $(wc -l < "$lengths");"
    echo "    localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{$(awk '{print $2}' "$lengths" | paste -sd, | sed 's/,/, /g')};"
    echo "endpackage"
} > "$out"
