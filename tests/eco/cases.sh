#!/usr/bin/env bash
# The ECO comparison on its cases in tests/cases/eco_compare: it must pass on
# the good pair and fail on the pair with a moved cell that is not listed.
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/eco_compare
python3 tests/eco/compare.py $cases/before.txt $cases/after_good.txt $cases/changed.txt $cases/access.txt \
  || { echo "eco cases: FAIL, the good case did not pass"; exit 1; }
if python3 tests/eco/compare.py $cases/before.txt $cases/after_bad.txt $cases/changed.txt $cases/access.txt; then
  echo "eco cases: FAIL, the bad case passed"
  exit 1
fi
echo "eco cases: PASS"
