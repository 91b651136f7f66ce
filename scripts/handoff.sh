#!/bin/sh
# hand-off views of both levels from their final layouts and sign-off runs
set -eu
cd "$(dirname "$0")/.."
[ $# -eq 3 ] || { echo "usage: handoff.sh LINK_RESULTS TOP_RESULTS OUT"; exit 2; }
link=$1
top=$2
out=$3

need() {
  [ -s "$1" ] || { echo "handoff: FAIL, $1 not found"; exit 1; }
}

mkdir -p "$out"
rm -f "$out"/*

# layouts, abstracts and netlists
for file in 6_final.gds bxtr_link.lef 6_final.v bxtr_link_slow.lib bxtr_link_typ.lib bxtr_link_fast.lib; do
  need "$link/$file"
done
for file in 6_final.gds bxtr_top.lef 6_final.v bxtr_top_slow.lib bxtr_top_typ.lib bxtr_top_fast.lib; do
  need "$top/$file"
done
cp "$link/6_final.gds" "$out/bxtr_link.gds"
cp "$top/6_final.gds" "$out/bxtr_top.gds"
cp "$link/6_final.v" "$out/bxtr_link.v"
cp "$top/6_final.v" "$out/bxtr_top.v"
for level in bxtr_link bxtr_top; do
  results=$link
  [ $level = bxtr_top ] && results=$top
  cp "$results/$level.lef" "$out/$level.lef"
  for corner in slow typ fast; do
    cp "$results/${level}_$corner.lib" "$out/${level}_$corner.lib"
  done
done

# parasitics and constraints as sign-off read them
for level in bxtr_link bxtr_top; do
  for corner in slow_1p08V_125C:slow typ_1p20V_25C:typ fast_1p32V_m40C:fast; do
    name=${corner%%:*}
    short=${corner##*:}
    need "build/signoff/$level/parasitics/$name.spef"
    cp "build/signoff/$level/parasitics/$name.spef" "$out/${level}_$short.spef"
  done
  for mode in func shift; do
    need "constraints/${level}_$mode.sdc"
    cp "constraints/${level}_$mode.sdc" "$out/${level}_$mode.sdc"
  done
done

# manifest: each file with the verdict of the sign-off run of its level and the commit
commit=$(git rev-parse --short HEAD)
git diff --quiet HEAD -- rtl constraints flow || commit="$commit with uncommitted changes"
{
  echo "Hand-off views of Bathurst-XTR, written by scripts/handoff.sh from commit $commit"
  echo
  printf '%-24s %12s  %-16s  %s\n' file bytes sha256 "sign-off verdict"
  for file in $(ls "$out" | grep -v manifest.txt); do
    case $file in
      bxtr_link*) level=bxtr_link ;;
      *) level=bxtr_top ;;
    esac
    run=$(python3 -c "import json,sys; r=json.load(open(sys.argv[1])); print(r['name'], r['verdict'])" \
      "build/signoff/$level/report.json")
    printf '%-24s %12s  %-16s  %s\n' "$file" "$(wc -c < "$out/$file")" \
      "$(sha256sum "$out/$file" | cut -c1-16)" "$run"
  done
} > "$out/manifest.txt"
cat "$out/manifest.txt"
