#!/usr/bin/env bash
# Reads the hand-off views back as the top level would: the abstract against the final
# database, and at each grade and corner the timing model as a black box against the block's
# own flat timing. The models are written from func.sdc and serve func_1125.sdc as well.
# CHECK_MODEL_FOR_CORNER=CORNER=FILE puts another model in at that corner.
set -uo pipefail
cd "$(dirname "$0")/.."

export BUILD_DIR=${BUILD_DIR:-build/flow}
export NUM_CORES=${NUM_CORES:-4}
corners=${CHECK_CORNERS:-slow typical fast}
work=$BUILD_DIR/views_check
rm -rf "$work"
mkdir -p "$work"
failed=0

session() {
  local name=$1
  shift
  env "$@" timeout 3600 openroad -exit -no_init -no_splash scripts/check_views.tcl > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ]; then
    echo "FAIL $name: exit $status, see $work/$name.log"
    grep -v '^\[INFO' "$work/$name.log" | tail -n 5
    failed=1
  fi
  return "$status"
}

# abstract
session abstract CHECK_ROLE=abstract
grep -E '^(ports|clk|cmd|gate|dac|rst|scan|test|VDD|VSS|obstructions|abstract)' "$work/abstract.log"
grep -qx 'abstract: pass' "$work/abstract.log" || failed=1

# timing: worst slack at each interface, model against flat, one table a grade
rows="cmd,input,setup cmd,input,hold cmd,output,setup cmd,output,hold
gate,input,setup gate,input,hold gate,output,setup gate,output,hold
dac,output,setup dac,output,hold"
pattern='^(figure (cmd|gate|dac) (input|output) (setup|hold) -?[0-9]+\.[0-9]+ \S+|reference \S+|end)$'
for mode in func func_1125; do
  period=$(awk '$1 == "set" && $2 == "period" {print $3}' "flow/constraints/$mode.sdc")
  printf '\n%s.sdc, %s ps\n' "$mode" "${period:-no period}"
  if ! [[ $period =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    echo "FAIL $mode: no period in flow/constraints/$mode.sdc"
    failed=1
    continue
  fi
  printf '%-8s %-5s %-7s %-6s %10s %10s %8s %8s  %-16s %s\n' corner ports dir check flat_ps model_ps diff_ps limit_ps port result
  for corner in $corners; do
    model_args=()
    if [[ ${CHECK_MODEL_FOR_CORNER:-} == "$corner="* ]]; then
      model_args=(CHECK_MODEL="${CHECK_MODEL_FOR_CORNER#*=}")
      echo "$corner: model ${CHECK_MODEL_FOR_CORNER#*=}"
    fi
    name=${mode}_$corner
    session "${name}_flat" CHECK_ROLE=flat CHECK_MODE="$mode" CHECK_CORNER="$corner" || continue
    session "${name}_top" CHECK_ROLE=top CHECK_MODE="$mode" CHECK_CORNER="$corner" "${model_args[@]}" || continue
    flat=$work/${name}_flat.txt
    top=$work/${name}_top.txt
    reference=$BUILD_DIR/views/yaqui_dds_${corner}_reference.tcl
    # every line must be a figure, the reference or the end mark
    for file in "$flat" "$top"; do
      if [ "$(tail -n 1 "$file")" != end ]; then
        echo "FAIL $name: $file has no end mark"
        failed=1
      fi
      if grep -Evq "$pattern" "$file"; then
        echo "FAIL $name: unparsed line in $file:"
        grep -Ev "$pattern" "$file"
        failed=1
      fi
    done
    # the model's reference must be the register that the flat timing counts from
    flat_reference=$(awk '$1 == "reference" {print $2}' "$flat")
    if ! grep -qF "count from $flat_reference," "$reference"; then
      echo "FAIL $name: the flat timing counts from $flat_reference, $(head -n 1 "$reference")"
      failed=1
    fi
    for row in $rows; do
      IFS=, read -r ports direction check <<< "$row"
      key="^figure $ports $direction $check -?[0-9]+\.[0-9]+ "
      flat_lines=$(grep -Ec "$key" "$flat")
      top_lines=$(grep -Ec "$key" "$top")
      if [ "$flat_lines" -ne 1 ] || [ "$top_lines" -ne 1 ]; then
        echo "FAIL $name $ports $direction $check: $flat_lines flat and $top_lines model figures"
        failed=1
        continue
      fi
      read -r _ _ _ _ flat_slack port <<< "$(grep -E "$key" "$flat")"
      read -r _ _ _ _ top_slack _ <<< "$(grep -E "$key" "$top")"
      line=$(awk -v f="$flat_slack" -v t="$top_slack" 'BEGIN {
        diff = t - f
        limit = 0.01 * (f < 0 ? -f : f)
        if (limit < 2.0) limit = 2.0
        verdict = (diff <= limit && diff >= -limit) ? "pass" : "FAIL"
        printf "%10.2f %10.2f %8.2f %8.2f|%s", f, t, diff, limit, verdict
      }')
      verdict=${line#*|}
      printf '%-8s %-5s %-7s %-6s %s  %-16s %s\n' "$corner" "$ports" "$direction" "$check" "${line%|*}" "$port" "$verdict"
      [ "$verdict" = FAIL ] && failed=1
    done
  done
done

if [ "$failed" -eq 0 ]; then
  echo "check_views: PASS"
else
  echo "check_views: FAIL"
fi
exit "$failed"
