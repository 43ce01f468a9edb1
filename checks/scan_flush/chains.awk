# Chain numbers and lengths of a hand-off chain file, checked line by line.
# OFFSET moves the chain numbers, for a partition's chains seen from the top.

BEGIN { current = -1 }

function close_chain() {
    if (current >= 0 && listed != length_of[current]) {
        printf "chain %d lists %d flops, its header says %d\n", current, listed, length_of[current] > "/dev/stderr"
        bad = 1
    }
}

/^#/ || /^[ \t]*$/ { next }

/^chain / {
    close_chain()
    if (NF != 5 || $2 !~ /^[0-9]+$/ || $5 !~ /^[0-9]+$/ || $5 == 0) {
        printf "%s:%d: bad chain line: %s\n", FILENAME, FNR, $0 > "/dev/stderr"
        bad = 1
        current = -1
        next
    }
    current = $2 + OFFSET
    if (current in length_of) {
        printf "chain %d given twice\n", current > "/dev/stderr"
        bad = 1
    }
    length_of[current] = $5
    listed = 0
    next
}

/^  [^ ]/ && current >= 0 {
    if ($NF != "lockup") listed++
    next
}

{
    printf "%s:%d: unparsed line: %s\n", FILENAME, FNR, $0 > "/dev/stderr"
    bad = 1
}

END {
    close_chain()
    count = 0
    first = -1
    for (chain in length_of) {
        count++
        if (first < 0 || chain + 0 < first) first = chain + 0
    }
    if (count == 0) {
        print "no chains found" > "/dev/stderr"
        bad = 1
    }
    for (chain = first; chain < first + count; chain++) {
        if (!(chain in length_of)) {
            printf "chain %d missing\n", chain > "/dev/stderr"
            bad = 1
        }
    }
    if (bad) exit 1
    for (chain = first; chain < first + count; chain++) print chain, length_of[chain]
}
