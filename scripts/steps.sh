# Step runner shared by scripts/ci.sh and scripts/signoff.sh. Each step's
# output goes to STEP_LOGS/NAME.log, and a failing step does not stop the
# later ones.
passed=0
failed=0
failures=()
mkdir -p "$STEP_LOGS"

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name: $*"
  if "$@" > "$STEP_LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -n 30 "$STEP_LOGS/$name.log"
  fi
  grep -E "^SIGNOFF |FIGURE |^MISS |^SCAN FLUSH " "$STEP_LOGS/$name.log" | tail -n 12 || true
}

summary() {
  local label=$1
  echo
  if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
  fi
  echo "$label: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
