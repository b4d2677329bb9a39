#!/bin/sh
set -u

gold_dir=${1:?golden RTL folder}
new_dir=${2:?new RTL folder}
out=${3:?output folder}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

# REGISTERED TAKE
# The grade's report unit with rpt_ready sampled into a flop, so that used and report_count
# lag the handshake by one cycle.
mkdir -p "$out" || exit 1
rm -rf "$out/rtl"
mkdir "$out/rtl"
cp "$new_dir"/*.sv "$out/rtl/" || exit 1
if ! patch -p1 -d "$out/rtl" < "$here/registered_take.patch" > "$out/patch.log" 2>&1; then
  cat "$out/patch.log"
  echo "unit_equiv_bad: registered_take.patch does not apply to $new_dir/bsc_report.sv"
  exit 1
fi

# PROOF
sh "$root/tools/unit_equiv.sh" "$gold_dir" "$out/rtl" bsc_report "$out/proof" > "$out/proof.log" 2>&1
rc=$?
cat "$out/proof.log"

if [ $rc -eq 1 ] && [ "$(tail -n 1 "$out/proof.log")" = "UNIT NOT EQUIVALENT bsc_report" ]; then
  echo "unit_equiv_bad: registered take rejected"
  exit 0
fi
echo "unit_equiv_bad: registered take was not rejected (exit $rc)"
exit 1
