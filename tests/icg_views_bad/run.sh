#!/bin/sh
# Bad inputs for flow/icg_views.py: each must fail with its own message.
#   run.sh PYTHON LIB_DIR WORK
cd "$(dirname "$0")/../.." || exit 2
python=${1:?python}
lib_dir=${2:?platform NLDM folder}
work=${3:?work folder}
rm -rf "$work"
mkdir -p "$work/empty" "$work/edited" "$work/one_cell" || exit 2
status=0

expect_fail() {
  label=$1
  dir=$2
  pattern=$3
  if "$python" flow/icg_views.py --lib-dir "$dir" --out "$work/out_$label" > "$work/$label.log" 2>&1; then
    cat "$work/$label.log"
    echo "icg_views_bad: $label passed a bad input"
    status=1
  elif grep -q -E "$pattern" "$work/$label.log"; then
    echo "icg_views_bad: $label failed as it should: $(grep FAIL "$work/$label.log" | head -1 | cut -c1-120)"
  else
    cat "$work/$label.log"
    echo "icg_views_bad: $label failed without '$pattern'"
    status=1
  fi
}

# NO LIBRARY
expect_fail empty "$work/empty" "FAIL no library matches"

# ALREADY EDITED
# The script's own output read again holds no condition left to take off.
"$python" flow/icg_views.py --lib-dir "$lib_dir" --out "$work/edited" --pattern "asap7sc7p5t_SEQ_RVT_SS_*" > "$work/first.log" 2>&1 \
  || { cat "$work/first.log"; exit 2; }
expect_fail edited "$work/edited" "FAIL .*ICGx1_ASAP7_75t_R \(0\)"

# ONE CELL DIFFERENT
# One ICG cell of the kit's library gets a second conditioned GCLK arc.
src=$(ls "$lib_dir"/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib* | head -1)
case $src in
  *.gz) gzip -dc "$src" ;;
  *) cat "$src" ;;
esac | awk '
  /cell \(ICGx3_ASAP7_75t_R\)/ { in_cell = 1 }
  in_cell && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ && !done { print; print; done = 1; next }
  { print }' > "$work/one_cell/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"
grep -c 'when : "(ENA) + (!ENA \* SE)"' "$work/one_cell/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" > /dev/null || exit 2
expect_fail one_cell "$work/one_cell" "FAIL .*ICGx3_ASAP7_75t_R \(2\)"

exit $status
