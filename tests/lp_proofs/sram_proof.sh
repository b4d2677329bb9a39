#!/bin/sh
set -u

gold_dir=${1:?golden RTL folder}
new_dir=${2:?new RTL folder}
out=${3:?output folder}

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
SBY=${SBY:-sby}
ICG_MODEL=${ICG_MODEL:-$root/lp/icg_model.v}
TIMEOUT=${TIMEOUT:-1800}
PORTS_ONLY=${PORTS_ONLY:-0}

verdict() {
  echo "SRAM $1 bsc_sram_256x64"
  case $1 in
    EQUIVALENT) exit 0 ;;
    "NOT EQUIVALENT") exit 1 ;;
    *) exit 2 ;;
  esac
}

give_up() {
  echo "sram_proof: $*" >&2
  verdict UNDECIDED
}

command -v "$SBY" > /dev/null || give_up "no $SBY on the path"
for file in "$gold_dir/bsc_sram_256x64.sv" "$new_dir/bsc_sram_256x64.sv" "$new_dir/bsc_clock_gate.sv" \
            "$ICG_MODEL" "$here/fakeram_ce_model.sv" "$here/sram_miter.sv"; do
  test -f "$file" || give_up "no file $file"
done
gold_dir=$(cd "$gold_dir" && pwd)
new_dir=$(cd "$new_dir" && pwd)
mkdir -p "$out" || give_up "cannot make $out"
out=$(cd "$out" && pwd -P)
rm -rf "$out/sram" "$out/sram.sby" "$out/sram.log"

miter_defines=
test "$PORTS_ONLY" = 0 || miter_defines=-DPORTS_ONLY

# PROOF JOB
# Both wrappers are read apart, and each one's macro instance is cut out: its input pins
# become outputs of the wrapper and its rd_out an input, which the miter ties to a model.
# rd_pending becomes an output too, so that the miter can start both alike.
cat > "$out/sram.sby" <<JOB
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_verilog -sv macro_box.v
read_verilog -sv gold_sram.sv
hierarchy -top bsc_sram_256x64
proc
flatten
expose -evert t:fakeram_256x64
select -assert-none t:fakeram_256x64
expose w:rd_pending
rename bsc_sram_256x64 gold_sram
design -stash gold

read_verilog -sv macro_box.v
read_verilog -sv lp_sram.sv bsc_clock_gate.sv icg_model.v
hierarchy -top bsc_sram_256x64
proc
flatten
expose -evert t:fakeram_256x64
select -assert-none t:fakeram_256x64
expose w:rd_pending
rename bsc_sram_256x64 lp_sram
design -stash lp

design -copy-from gold -as gold_sram gold_sram
design -copy-from lp -as lp_sram lp_sram
read_verilog -formal -sv $miter_defines fakeram_ce_model.sv sram_miter.sv
prep -top sram_miter

[files]
gold_sram.sv $gold_dir/bsc_sram_256x64.sv
lp_sram.sv $new_dir/bsc_sram_256x64.sv
bsc_clock_gate.sv $new_dir/bsc_clock_gate.sv
icg_model.v $ICG_MODEL
fakeram_ce_model.sv $here/fakeram_ce_model.sv
sram_miter.sv $here/sram_miter.sv

[file macro_box.v]
(* blackbox *)
module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
endmodule
JOB

# PROOF
cd "$out" || give_up "cannot enter $out"
TMPDIR=/tmp timeout "$TIMEOUT" "$SBY" -f sram.sby > sram.log 2>&1
rc=$?
grep -E "Assert failed|summary|DONE" sram.log | sed 's/^.*\] *//'

status=$(cat sram/status 2>/dev/null)
case $status in
  PASS*) [ $rc -eq 0 ] && verdict EQUIVALENT ;;
  FAIL*) verdict "NOT EQUIVALENT" ;;
esac
give_up "no verdict (exit $rc, status ${status:-none}), see $out/sram.log"
