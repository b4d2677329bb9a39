#!/bin/sh
cd "$(dirname "$0")/../.." || exit 2
platform=${1:?platform folder}
klayout_python=${2:?python with the klayout module}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
      $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
status=0

expect_fail() {
  label=$1
  shift
  if output=$("$@" 2>&1); then
    echo "$output"
    echo "checks_bad: $label passed a bad input"
    status=1
  elif ! echo "$output" | grep -q "^FAIL "; then
    echo "$output"
    echo "checks_bad: $label failed without a FAIL line"
    status=1
  else
    echo "$output" | grep "^FAIL "
    echo "checks_bad: $label failed as it should"
  fi
}

# GRID
expect_fail "grid on dense M7 straps" python3 flow/check_grid.py --def tests/checks_bad/grid.def \
  --lef "$platform/lef/asap7_tech_1x_201209.lef"
expect_fail "grid on a missing DEF" python3 flow/check_grid.py --def tests/checks_bad/none.def \
  --lef "$platform/lef/asap7_tech_1x_201209.lef"

# LAYERS
expect_fail "layers on a technology LEF with M8" python3 flow/check_layers.py --lef tests/checks_bad/tech_m8.lef
"$klayout_python" tests/checks_bad/make_gds.py --bad --out "$work/m8.gds" || exit 2
expect_fail "layers on a GDS with M8" "$klayout_python" flow/check_layers.py \
  --lef "$platform/lef/asap7_tech_1x_201209.lef" --gds "$work/m8.gds"

# SLVT
# shellcheck disable=SC2086
expect_fail "slvt on half SLVT cells" python3 flow/check_slvt.py --def tests/checks_bad/slvt.def --lef $lefs

exit $status
