#!/bin/bash
# one pair of port traces: name for the report, reference trace, candidate trace, least number of lines
set -uo pipefail
name=$1
reference=$2
candidate=$3
minimum=$4

for trace in "$reference" "$candidate"; do
    [ -s "$trace" ] || { echo "FAIL $name: trace $trace is missing or empty"; exit 1; }
done

if cmp -s "$reference" "$candidate"; then
    lines=$(wc -l < "$reference")
    if [ "$lines" -lt "$minimum" ]; then
        echo "FAIL $name: the traces are identical but hold only $lines lines, fewer than $minimum"
        exit 1
    fi
    echo "PASS $name: $lines lines identical, the last at $(tail -1 "$reference" | cut -d ' ' -f 1) ns"
    exit 0
fi

# the first line that differs, with its first differing port
result=$(awk -v name="$name" -v candidate="$candidate" '
found { next }
{
    if ((getline other < candidate) <= 0) {
        printf "FAIL %s: line %d, time %s ns: the candidate trace ends, the reference goes on\n", name, NR, $1
        found = 1
        next
    }
    if ($0 == other)
        next
    found = 1
    count = split(other, fields, " ")
    if ($1 != fields[1]) {
        printf "FAIL %s: line %d, time: reference %s ns, candidate %s ns\n", name, NR, $1, fields[1]
        next
    }
    ports = 0
    for (i = 2; i <= (NF > count ? NF : count); i++) {
        if ($i == fields[i])
            continue
        ports++
        if (ports > 1)
            continue
        split($i, mine, "=")
        split(fields[i], theirs, "=")
        port = (mine[1] != "") ? mine[1] : theirs[1]
        first = sprintf("port %s: reference %s, candidate %s", port, mine[2], theirs[2])
    }
    printf "FAIL %s: line %d, time %s ns, %s%s\n", name, NR, $1, first, (ports > 1) ? sprintf(" (%d ports differ on the line)", ports) : ""
}
END {
    if (!found && (getline other < candidate) > 0) {
        split(other, fields, " ")
        printf "FAIL %s: line %d, time %s ns: the reference trace ends, the candidate goes on\n", name, NR + 1, fields[1]
    }
}' "$reference")
echo "${result:-FAIL $name: the traces differ, though no line of them does}"
exit 1
