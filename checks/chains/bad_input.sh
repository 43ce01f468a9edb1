#!/bin/bash
# The chain read-back on two broken copies of the partition's chain file: bad_input.sh CHAINS NETLIST STITCHED LIBERTY
# One copy has two neighbouring flops of chain1 swapped, the other lacks one flop of chain2 with the length in its
# header lowered to match, so that only the netlist can tell. Each copy must fail.
set -u
cd "$(dirname "$0")/../.."

chains=$1
netlist=$2
stitched=$3
liberty=$4
out=build/checks/chains/bad
mkdir -p "$out" || exit 1

# Two flops swapped
awk '$1 == "cell" && $2 == "chain1" && $3 == 10 { held = $0; next }
     { print }
     $1 == "cell" && $2 == "chain1" && $3 == 11 { print held }' "$chains" \
    | awk '$1 == "cell" && $2 == "chain1" && ($3 == 10 || $3 == 11) { $3 = 21 - $3 } { print }' > "$out/swapped.chains"

# One flop dropped
awk '$1 == "chain" && $2 == "chain2" { $10 = $10 - 1 }
     $1 == "cell" && $2 == "chain2" && $3 == 300 { next }
     $1 == "cell" && $2 == "chain2" && $3 ~ /^[0-9]+$/ && $3 > 300 { $3 = $3 - 1 }
     { print }' "$chains" > "$out/dropped.chains"

status=0
for copy in swapped dropped; do
    checks/chains/read_back.py --liberty "$liberty" rag_node "$out/$copy.chains" "$netlist" "$stitched" > "$out/$copy.log"
    result=$?
    sed -n "1p;\$p" "$out/$copy.log" | sed "s/^/$copy: /"
    if [ $result -eq 0 ]; then
        echo "CHAIN BAD INPUT FAIL: the read-back passed $out/$copy.chains"
        status=1
    fi
done
[ $status -eq 0 ] && echo "CHAIN BAD INPUT PASS: the read-back fails on both broken copies"
exit $status
