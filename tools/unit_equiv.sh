#!/bin/sh
set -u

gold_dir=${1:?golden RTL folder}
new_dir=${2:?new RTL folder}
module=${3:?module}
out=${4:?output folder}
shift 4

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")

verdict() {
  echo "UNIT $1 $module"
  case $1 in
    EQUIVALENT) exit 0 ;;
    "NOT EQUIVALENT") exit 1 ;;
    *) exit 2 ;;
  esac
}

give_up() {
  echo "unit_equiv: $*" >&2
  verdict UNDECIDED
}

# SETTINGS
THREADS=${THREADS:-4}
CLOCK=${CLOCK:-clk}
RESET=${RESET:-rst=1}
RESET_CYCLES=${RESET_CYCLES:-1}
BUDGET=${BUDGET:-1800}
PERIOD=${PERIOD:-1017}                # ps, core_clk of the 983.04 MHz grade
GATESYN=${GATESYN:-gatesyn}
EQCHECK=${EQCHECK:-eqcheck}
MODE=${MODE:-reset}
REF_GROUPS=${REF_GROUPS:-}            # kit groups the references read too, for cells in the RTL
BLACKBOX=${BLACKBOX:-}                # modules kept as boxes on both sides

# Several resets are given as a list, such as "core_rst_n=0 ctrl_rst_n=0", and a unit without
# one as none.
reset_map=
reset_names=
for reset in $RESET; do
  test "$reset" != none || continue
  case $reset in
    *=[01]) ;;
    *) give_up "RESET must read name=0 or name=1, not $reset" ;;
  esac
  reset_map="$reset_map${reset_map:+, }${reset%=*}: ${reset#*=}"
  reset_names="$reset_names --reset ${reset%=*}"
done
test -n "$reset_map" || test "$MODE" != reset || give_up "mode reset needs RESET"

# LIBRARIES
# The kit's own copy stands in while the project platform is not built yet.
PLATFORM_DIR=${PLATFORM_DIR:-$root/build/platform/asap7_m7}
lib_dir=$PLATFORM_DIR/lib/NLDM
test -d "$lib_dir" || lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
MACRO_LIB=${MACRO_LIB:-$lib_dir/fakeram_256x64.lib}

cell_libs=
for group in AO INVBUF OA SIMPLE SEQ; do
  lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib* 2>/dev/null | head -n 1)
  test -f "$lib" || give_up "no $group LVT SS library in $lib_dir"
  cell_libs="$cell_libs $lib"
done
ref_libs=
for group in $REF_GROUPS; do
  lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib* 2>/dev/null | head -n 1)
  test -f "$lib" || give_up "no $group LVT SS library in $lib_dir"
  ref_libs="$ref_libs --lib $lib"
done

test -f "$MACRO_LIB" || give_up "no macro library $MACRO_LIB"
ref_libs="$ref_libs --lib $MACRO_LIB"

synth_libs=
liberty=
for lib in $cell_libs $MACRO_LIB; do
  synth_libs="$synth_libs --lib $lib"
  liberty="$liberty${liberty:+, }'$lib'"
done

# SOURCES
# Only the unit's file and the files of the modules below it are read, so that a file still
# being edited elsewhere in the folder cannot break the proof.
sources() {
  awk -v top="$module" '
    FNR == 1 { file = FILENAME }
    { sub(/\/\/.*/, "") }
    { text[file] = text[file] " " $0 }
    $1 == "module" { name = $2; sub(/[^A-Za-z0-9_$].*/, "", name); home[name] = file }
    END {
      if (!(top in home)) exit 1
      queue[1] = top; seen[top] = 1; count = 1
      for (i = 1; i <= count; i++) {
        file = home[queue[i]]
        if (!(file in listed)) { listed[file] = 1; print file }
        words = text[file]; gsub(/[^A-Za-z0-9_$]+/, " ", words)
        n = split(words, word, " ")
        for (j = 1; j <= n; j++)
          if ((word[j] in home) && !(word[j] in seen)) { seen[word[j]] = 1; queue[++count] = word[j] }
      }
    }' "$1"/*.sv
}

test -d "$gold_dir" || give_up "no folder $gold_dir"
test -d "$new_dir" || give_up "no folder $new_dir"
gold_dir=$(cd "$gold_dir" && pwd)
new_dir=$(cd "$new_dir" && pwd)
gold_files=$(sources "$gold_dir") || give_up "no module $module in $gold_dir"
new_files=$(sources "$new_dir") || give_up "no module $module in $new_dir"

parameters=
for setting in "$@"; do
  parameters="$parameters -G $setting"
done

# A box that the unit does not contain is left out, so one list serves every unit.
boxes=
for box in $BLACKBOX; do
  if cat $gold_files $new_files | grep -Eq "^[[:space:]]*module[[:space:]]+$box\b"; then
    boxes="$boxes --blackbox $box"
  fi
done

# WORK FOLDER
# The checker refuses links and inputs in its own folder, so it runs in the resolved folder
# and reads everything from in/ below it.
mkdir -p "$out" || give_up "cannot make $out"
out=$(cd "$out" && pwd -P)
cd "$out" || give_up "cannot enter $out"
rm -rf in sources.txt gold_ref.log new_ref.log new_synth.log synth_job.yaml unit_job.yaml \
  synth_proof.* unit_proof.* synth_run.log unit_run.log
mkdir in

{
  echo "golden:" $gold_files
  echo "new:" $new_files
  echo "parameters: ${*:-none}"
  echo "reset: ${RESET:-none} for $RESET_CYCLES cycles of $CLOCK"
  echo "boxes: ${BLACKBOX:-none}"
} > sources.txt

# REFERENCES
$GATESYN ref --top "$module" $parameters $ref_libs $boxes --threads "$THREADS" \
  --findings in/gold.findings -o in/gold.v $gold_files > gold_ref.log 2>&1 \
  || give_up "golden reference failed, see $out/gold_ref.log"
$GATESYN ref --top "$module" $parameters $ref_libs $boxes --threads "$THREADS" \
  --findings in/new.findings -o in/new_ref.v $new_files > new_ref.log 2>&1 \
  || give_up "new reference failed, see $out/new_ref.log"

# NEW NETLIST
# The unit is built as a block, so that equal registers are not joined. Without it the sixteen
# equal we_q flops of the estimate memory became one and the proof ended undecided.
$GATESYN --top "$module" $parameters $synth_libs --threads "$THREADS" --period "$PERIOD" \
  $reset_names $boxes --block --same-polarity --stages in/stages \
  -o in/new.v $new_files > new_synth.log 2>&1 \
  || give_up "synthesis failed, see $out/new_synth.log"

# JOBS
# Mode reset with free registers is used because it claims exactly what the unit must keep:
# after the same reset, every output port agrees on every cycle for any inputs, while the
# registers may be coded anew. strict and twoway would also need the flops without a reset
# (the report FIFO) to agree from power-up, settled would hide the first cycles, and replace
# claims one direction only. One cycle of the synchronous rst sets every flop that has a
# reset, and rst stays a free input afterwards, so longer resets are covered too.
clock_list=
for clock in $CLOCK; do
  clock_list="$clock_list${clock_list:+, }'$clock'"
done

write_job() {
  cat > "$1" <<EOF
input_paths:
  - ['$2', '$4']
  - ['$3', '$4']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [$liberty]
coarse_cells: true
mode: $MODE
clock: [$clock_list]
golden_x: free
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $BUDGET
report_json: '$5.json'
log_file: '$5.log'
trace_vcd: '$5.vcd'
EOF
  if [ -n "$reset_map" ]; then
    echo "reset: {$reset_map}" >> "$1"
    echo "reset_cycles: $RESET_CYCLES" >> "$1"
  fi
  test "$(echo $CLOCK | wc -w)" -eq 1 || echo "control_rule: off" >> "$1"
}

write_job synth_job.yaml in/new_ref.v in/new.v in/new_ref.v.boxes synth_proof
write_job unit_job.yaml in/gold.v in/new.v in/gold.v.boxes unit_proof

# SYNTHESIS PROOF
# The unit verdict speaks of the new RTL only if its netlist is proved equal to it first.
$EQCHECK --config synth_job.yaml > synth_run.log 2>&1
synth_rc=$?
grep -h "Verdict:" synth_proof.log 2>/dev/null | sed 's/^.*\] /synthesis: /'
if [ $synth_rc -ne 0 ] || ! grep -Eq '"verdict" *: *"EQUIVALENT"' synth_proof.json 2>/dev/null; then
  give_up "netlist not proved equal to $new_dir (exit $synth_rc), see $out/synth_proof.log"
fi

# UNIT PROOF
$EQCHECK --config unit_job.yaml > unit_run.log 2>&1
unit_rc=$?
grep -h "Verdict:" unit_proof.log 2>/dev/null | sed 's/^.*\] /unit: /'
sed -n 's/.*"why" *: *"\([^"][^"]*\)".*/unit: \1/p' unit_proof.json 2>/dev/null

case $unit_rc in
  0) grep -Eq '"verdict" *: *"EQUIVALENT"' unit_proof.json 2>/dev/null && verdict EQUIVALENT ;;
  1) grep -Eq '"verdict" *: *"NOT[- ]EQUIVALENT"' unit_proof.json 2>/dev/null && verdict "NOT EQUIVALENT" ;;
esac
give_up "no verdict (exit $unit_rc), see $out/unit_proof.log and $out/unit_run.log"
