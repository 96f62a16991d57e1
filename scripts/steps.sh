# step NAME COMMAND...: runs a step of scripts/ci.sh or scripts/signoff.sh with its output in
# $out/NAME.log, prints one line for it, and counts it in $passed or $failed
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log: $out/$name.log)"
    tail -n "${STEP_TAIL:-30}" "$out/$name.log"
    failed=$((failed + 1))
  fi
}
