#!/usr/bin/env bash
# ============================================================================
# write_views.sh        Hand-off views of one level
# ============================================================================
# Usage: SESSION="..." PYTHON=... flow/views/write_views.sh LEVEL OUT_DIR
# The rest comes from the environment, set by the Makefile's views target.

set -euo pipefail

level=$1
out=$2
work=$out/work
design=$DESIGN_NAME

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Only the final databases are read. A missing input stops the level here
# and is never built, and no views of an earlier run are left behind.

rm -rf "$out"
missing=0
for file in "$ODB_FILE" "$GDS_FILE" "$FUNC_SDC" "$SHIFT_SDC" "$RCX_RULES" $SS_LIBS $FF_LIBS; do
  if [ ! -f "$file" ]; then
    echo "FAIL  $level views: missing input $file"
    missing=1
  fi
done
[ $missing -eq 0 ] || exit 1

# The GDS is written after the database, so an older GDS is left from
# another build.
if [ "$GDS_FILE" -ot "$ODB_FILE" ]; then
  echo "FAIL  $level views: $GDS_FILE is older than $ODB_FILE"
  exit 1
fi

mkdir -p "$work"
failed=0

# The builds may be redone while the views are written, so every session
# reads one copy of the database.
cp "$ODB_FILE" "$work/$design.odb"
trap 'rm -f "$work/$design.odb"' EXIT
source_text="$(basename "$(dirname "$ODB_FILE")")/$(basename "$ODB_FILE") of $(date -r "$ODB_FILE" '+%Y-%m-%d %H:%M')"

session() {
  local name=$1
  shift
  if ! env "$@" $SESSION flow/views/view.tcl > "$work/$name.log" 2>&1; then
    grep -E '^(ERROR|\[ERROR)' "$work/$name.log" || tail -5 "$work/$name.log"
    echo "FAIL  $level views: session $name, see $work/$name.log"
    exit 1
  fi
}

check() {
  "$PYTHON" flow/views/check_views.py "$@" | tee -a "$work/checks.txt" || failed=$((failed + 1))
}

common=(DESIGN_NAME="$design" ODB_FILE="$work/$design.odb")
declare -A libs=([SS]="$SS_LIBS" [FF]="$FF_LIBS")

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

cp "$GDS_FILE" "$out/$design.gds"
# A held cell must equal the view of its own level, so that the set stays
# one build.
holds=()
for cell in ${GDS_HOLDS:-}; do
  holds+=(--holds "${cell%%=*}" --same "$cell")
done
check gds "$out/$design.gds" "$design" "${holds[@]}" --no-layout "${GDS_NO_LAYOUT:-}"

session lef "${common[@]}" VIEW=lef OUT_FILE="$out/$design.lef"
session netlist "${common[@]}" VIEW=netlist OUT_FILE="$out/$design.v"
flow_netlist=$(dirname "$ODB_FILE")/6_final.v
if [ -f "$flow_netlist" ] && cmp -s <(grep -v '^//' "$flow_netlist") <(grep -v '^//' "$out/$design.v"); then
  echo "note  $level netlist: equal to the flow's 6_final.v but for its header"
else
  echo "note  $level netlist: differs from the flow's 6_final.v, or that is missing"
fi

# ----------------------------------------------------------------------------
# Parasitics and timing models, one corner a session
# ----------------------------------------------------------------------------

grep -v set_driving_cell "$FUNC_SDC" > "$work/liberty.sdc"
for corner in SS FF; do
  session spef_$corner "${common[@]}" VIEW=spef CORNER=$corner LIBS="${libs[$corner]}" \
    RCX_RULES="$RCX_RULES" OUT_FILE="$out/$design.$corner.spef"
  session liberty_$corner "${common[@]}" VIEW=liberty CORNER=$corner LIBS="${libs[$corner]}" \
    SPEF_FILE="$out/$design.$corner.spef" SDC_FILE="$work/liberty.sdc" OUT_FILE="$out/$design.$corner.lib"
done

# The kit has one set of RC rules, so the two corners must extract the
# same parasitics. The files differ in the numbering of internal nodes and
# in the last digit, so each net is compared by its totals.
if cmp -s "$out/$design.SS.spef" "$out/$design.FF.spef"; then
  spef_note="The SS and FF SPEF files are equal, because the kit has one set of RC rules."
elif "$PYTHON" flow/views/check_views.py spef "$out/$design.SS.spef" "$out/$design.FF.spef" \
       > "$work/spef_compare.txt"; then
  spef_note="The kit has one set of RC rules, so the SS and FF SPEF files hold the same
parasitics. They differ only in the numbering of internal nodes and in rounding
(largest difference of a net's capacitance $(grep -o '[0-9.e+-]* (at most' "$work/spef_compare.txt" | cut -d' ' -f1))."
else
  spef_note="The SS and FF SPEF files differ, although the kit has one set of RC rules."
  failed=$((failed + 1))
fi
cat "$work/spef_compare.txt" 2>/dev/null | tee -a "$work/checks.txt" || true
echo "note  $level SPEF: $spef_note"

echo "      $level clock-to-output, SS against FF Liberty:" | tee -a "$work/checks.txt"
check clock_to_output "$out/$design.SS.lib" "$out/$design.FF.lib"

# ----------------------------------------------------------------------------
# Hand-off SDC, one mode a session
# ----------------------------------------------------------------------------
# Each mode is resolved at SS and timed again from the written file alone.
# At FF the project SDC picks its reference registers from the FF arrivals,
# so that comparison is printed as a note.

forbid=()
for text in ${FORBID_TEXT:-}; do
  forbid+=(--forbid "$text")
done

for mode in func shift; do
  sdc=$FUNC_SDC
  [ $mode = shift ] && sdc=$SHIFT_SDC
  session sdc_${mode}_SS "${common[@]}" VIEW=sdc MODE=$mode LIBS="$SS_LIBS" SPEF_FILE="$out/$design.SS.spef" \
    SDC_FILE="$sdc" RESULT_FILE="$work/$mode.SS.project.txt" OUT_FILE="$out/$design.$mode.sdc"
  check sdc "$out/$design.$mode.sdc" "$sdc" "${forbid[@]}"
  session sdc_${mode}_FF "${common[@]}" VIEW=sdc MODE=$mode LIBS="$FF_LIBS" SPEF_FILE="$out/$design.FF.spef" \
    SDC_FILE="$sdc" RESULT_FILE="$work/$mode.FF.project.txt" OUT_FILE="$work/$mode.FF.sdc"

  for corner in SS FF; do
    session sdc_timing_${mode}_$corner "${common[@]}" VIEW=sdc_timing LIBS="${libs[$corner]}" \
      SPEF_FILE="$out/$design.$corner.spef" SDC_FILE="$out/$design.$mode.sdc" \
      RESULT_FILE="$work/$mode.$corner.handoff.txt" OUT_FILE=/dev/null
  done
  check slack "$work/$mode.SS.project.txt" "$work/$mode.SS.handoff.txt" --label "$level $mode SS"
  "$PYTHON" flow/views/check_views.py slack "$work/$mode.FF.project.txt" "$work/$mode.FF.handoff.txt" \
    --label "$level $mode FF" | sed -e 's/^\(pass\|FAIL\)  /note  /' -e 's/ (at most 1)$//' \
    | tee -a "$work/checks.txt" || true
done

# ----------------------------------------------------------------------------
# Contents
# ----------------------------------------------------------------------------

{
  echo "Hand-off views of $design"
  echo
  echo "Written by 'make views' from the final database $source_text."
  echo
  printf '%-24s %12s  %s\n' File Bytes Content
  for entry in \
    "$design.gds:merged layout" \
    "$design.lef:abstract, occupied layers blocked" \
    "$design.v:netlist, without physical-only cells" \
    "$design.SS.lib:timing model, SS corner" \
    "$design.FF.lib:timing model, FF corner" \
    "$design.SS.spef:parasitics, SS corner" \
    "$design.FF.spef:parasitics, FF corner" \
    "$design.func.sdc:constraints, functional mode" \
    "$design.shift.sdc:constraints, scan shift mode"; do
    file=${entry%%:*}
    printf '%-24s %12s  %s\n' "$file" "$(stat -c %s "$out/$file")" "${entry#*:}"
  done
  echo
  echo "$spef_note"
  if [ -n "${GDS_NO_LAYOUT:-}" ]; then
    echo
    echo "The SRAM cells are empty in the GDS, because the kit has LEF and Liberty"
    echo "views for them but no layout:" $GDS_NO_LAYOUT.
    echo "Their Liberty is typical only, so timing through the macros is an estimate."
  fi
  echo
  echo "The timing models were written from the functional SDC without its"
  echo "set_driving_cell lines. The model writer leaves out the exceptions that end"
  echo "at a port (the bounds on scan_out), which apply from the SDC."
  echo
  echo "Each SDC was written at SS with the port budgets resolved to reference pins"
  echo "and figures, and read back alone to compare worst slack with the project"
  echo "SDC. At FF the project SDC picks its reference registers from the FF"
  echo "arrivals, so the FF figures are shown but not held to 1 ps. Logs are in"
  echo "work/."
  echo
  echo "Checks of this run:"
  echo
  cat "$work/checks.txt"
} > "$out/README.txt"

if [ $failed -ne 0 ]; then
  echo "FAIL  $level views: $failed checks failed"
  exit 1
fi
echo "pass  $level views in $out"
