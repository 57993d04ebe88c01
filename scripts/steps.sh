# Step runner shared by ci.sh and signoff.sh: each step's log goes to $out/<step>.log,
# and summary prints the counts and fails if any step failed.

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name $((SECONDS - start)) s" | tee -a "$out/steps.txt"
  else
    echo "FAIL $name $((SECONDS - start)) s (see $out/$name.log)" | tee -a "$out/steps.txt"
  fi
}

summary() {
  local label=$1
  local passed
  local failed
  passed=$(grep -c '^PASS' "$out/steps.txt")
  failed=$(grep -c '^FAIL' "$out/steps.txt")
  echo "$label: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
