# step NAME COMMAND...: runs a step of scripts/ci.sh or scripts/signoff.sh with its output in
# $out/NAME.log, prints one line for it, and counts it in $passed or $failed. A step in the
# background is started with run_step and printed and counted with report_step once it ends.
passed=0
failed=0

run_step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  rm -f "$out/$name.verdict"
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >"$out/$name.verdict"
  else
    echo "FAIL $name ($((SECONDS - start)) s, log: $out/$name.log)" >"$out/$name.verdict"
    return 1
  fi
}

# a step whose verdict is missing was killed or never started, and fails
report_step() {
  local name=$1
  local line
  line=$(cat "$out/$name.verdict" 2>/dev/null)
  [ -n "$line" ] || line="FAIL $name (no verdict, log: $out/$name.log)"
  echo "$line"
  if [[ $line == "PASS $name "* ]]; then
    passed=$((passed + 1))
  else
    tail -n "${STEP_TAIL:-30}" "$out/$name.log" 2>/dev/null
    failed=$((failed + 1))
  fi
}

step() {
  run_step "$@"
  report_step "$1"
}
