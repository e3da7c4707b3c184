# PASS and FAIL lines and the exit status of a bench script, sourced by it.
passed=0
failed=0

pass() {
  echo "PASS: $*"
  passed=$((passed + 1))
}

fail() {
  echo "FAIL: $*"
  failed=$((failed + 1))
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}
