#!/usr/bin/env bash
# Short-edge deck self-test

set -u
deck=signoff/rules/short_edges.drc
work=build/short_edges_selftest
rm -rf "$work"
mkdir -p "$work"
python=${PYTHON_EXE:-python3}
passed=0
failed=0

# Write the cases
if ! "$python" tests/cases/short_edges/make_cases.py "$work" > "$work/cases.log" 2>&1; then
  echo "selftest: FAIL the cases could not be written"
  tail -5 "$work/cases.log"
  exit 1
fi

# Count each rule's markers in a report, or fail on a missing one
markers() {
  "$python" - "$1" <<'PYTHON'
import collections, sys
import xml.etree.ElementTree as tree
root = tree.parse(sys.argv[1]).getroot()
counts = collections.Counter(item.findtext("category").strip("'") for item in root.iter("item"))
print(" ".join(f"{rule}={count}" for rule, count in sorted(counts.items())) or "none")
PYTHON
}

# Run the deck on each case
for gds in "$work"/*.gds; do
  name=$(basename "$gds" .gds)
  echo "selftest: $name"
  if ! klayout -b -r "$deck" -rd input="$PWD/$gds" -rd top_cell=cases -rd report="$PWD/$work/$name.lyrdb" \
      > "$work/$name.log" 2>&1 || ! found=$(markers "$work/$name.lyrdb" 2>>"$work/$name.log"); then
    echo "selftest: FAIL the deck did not run on $name"
    tail -5 "$work/$name.log"
    failed=$((failed + 1))
    continue
  fi
  if [ "$name" = good ]; then
    expected=none
  else
    expected="$name"
  fi
  if [ "$found" = none ] && [ "$expected" = none ]; then
    echo "selftest: good has no marker"
    passed=$((passed + 1))
  elif [[ "$found" == "$expected="* && "$found" != *" "* ]]; then
    echo "selftest: $name fails $name as it should ($found)"
    passed=$((passed + 1))
  else
    echo "selftest: FAIL $name gives $found, expected $expected"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq 9 ]
