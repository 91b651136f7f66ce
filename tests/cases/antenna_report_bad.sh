#!/bin/sh
# A gate whose poly 100 um2 of Metal1 joins (a ratio of 500) must fail the
# antenna report on that ratio, and the same gate with a diode on the
# Metal1 must pass it.
set -u
cd "$(dirname "$0")/../.."
work=build/measure/cases/antenna_report_bad
mkdir -p $work
python=${PYTHON_EXE:-python3}
$python tests/cases/antenna_gate.py $work/bad.gds bxtr_link none || exit 1
$python tests/cases/antenna_gate.py $work/good.gds bxtr_link diode || exit 1

sh scripts/antenna_report.sh --levels bxtr_link --link-gds $work/bad.gds --link-odb $work/none.odb \
  --out $work/bad --threads 2 --timeout 600 > $work/bad.log 2>&1
bad=$?
sh scripts/antenna_report.sh --levels bxtr_link --link-gds $work/good.gds --link-odb $work/none.odb \
  --out $work/good --threads 2 --timeout 600 > $work/good.log 2>&1
good=$?
grep -h "bxtr_link:\|antenna report" $work/bad.log $work/good.log
echo "antenna_report exit $bad on the bare gate, $good with the diode"
[ $bad -ne 0 ] && grep -q "^bxtr_link: 1 gates over a ratio, 1 over 220" $work/bad.log && [ $good -eq 0 ]
