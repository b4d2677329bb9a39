#!/bin/sh
cd "$(dirname "$0")/../.." || exit 2
view=${1:?timing view of one corner}
flat=${2:?flat figures of the same corner}
corner=${3:?corner name}
layout=${4:?run or layout of the figures}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The good view must pass first, or a failure below would prove nothing.
if ! python3 flow/compare_views.py --corner "$corner:$view:$flat" --layout "$layout" > "$work/good.txt"; then
  grep "^FAIL" "$work/good.txt"
  echo "views_bad: the unchanged view of $corner fails already"
  exit 1
fi

status=0
expect_fail() {
  label=$1
  line=$2
  shift 2
  if "$@" > "$work/out.txt" 2>&1; then
    echo "views_bad: $label passed a bad input"
    status=1
  elif ! grep -q -F "$line" "$work/out.txt"; then
    grep "^FAIL" "$work/out.txt"
    echo "views_bad: $label failed without the line '$line'"
    status=1
  else
    grep -F "$line" "$work/out.txt"
    echo "views_bad: $label failed as it should"
  fi
}

# ONE GROUP WITHOUT ARCS
python3 tests/views_bad/plant.py --view "$view" --prefix beam_ --drop --out "$work/drop_$corner.lib" || exit 2
expect_fail "a view without the beam arcs" "FAIL $corner: no arcs in the view for group beam_*" \
  python3 flow/compare_views.py --corner "$corner:$work/drop_$corner.lib:$flat" --layout "$layout"

# OPTIMISTIC SETUP
# The s_data setup tables are lowered by 5 ps, past the 2 ps that a view may be optimistic.
python3 tests/views_bad/plant.py --view "$view" --prefix s_data --setup-shift -5 --out "$work/shift_$corner.lib" || exit 2
expect_fail "a view with optimistic s_data setup" "sample_inputs setup optimistic by" \
  python3 flow/compare_views.py --corner "$corner:$work/shift_$corner.lib:$flat" --layout "$layout"

# MISSING VIEW
expect_fail "a missing view" "FAIL $corner: no view" \
  python3 flow/compare_views.py --corner "$corner:$work/none.lib:$flat" --layout "$layout"

exit $status
