# Step runner shared by the landing checks and the sign-off run: every step runs, each counts
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$step_logs/$name.log" 2>&1; then
    echo "   $name: pass ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "   $name: FAIL ($((SECONDS - start)) s), last lines of $step_logs/$name.log:"
    tail -20 "$step_logs/$name.log" | sed 's/^/   | /'
    failed=$((failed + 1))
  fi
}
