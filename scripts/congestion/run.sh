#!/bin/sh
# congestion map of one global route: scripts/congestion/run.sh DB REPORT TITLE OUT.png
set -eu
[ $# -eq 4 ] || { echo "usage: run.sh DB REPORT TITLE OUT.png"; exit 2; }
db=$1
report=$2
title=$3
png=$4
here=$(dirname "$0")
for tool in openroad python3 convert; do
  command -v $tool > /dev/null || { echo "congestion map: FAIL, $tool not found"; exit 1; }
done
[ -f "$db" ] || { echo "congestion map: FAIL, $db not found"; exit 1; }
[ -f "$report" ] || { echo "congestion map: FAIL, $report not found"; exit 1; }
work=$(mktemp -d)
grep '^[[:space:]]*srcs' "$report" | tr ' \t' '\n\n' | sed -n 's/^net://p' | sed 's/\\//g' | sort -u > "$work/nets.txt"
openroad -python -exit "$here/design_nets.py" "$db" "$work/nets.txt" "$work/anchors.txt" "$work/boxes.json" \
  > "$work/openroad.log" 2>&1 || { cat "$work/openroad.log"; echo "congestion map: FAIL"; exit 1; }
python3 "$here/congestion_map.py" "$report" "$work/anchors.txt" "$work/boxes.json" "$title" "$work/map.svg"
convert -font DejaVu-Sans "$work/map.svg" -colors 32 "$png"
rm -rf "$work"
