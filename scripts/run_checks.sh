#!/bin/bash
# Runs make check-NAME for every check in the lanes given, the lanes side by
# side. A lane is a list of steps run one after another, and a step of the
# form a+b runs checks a and b side by side. Every check runs even when an
# earlier one failed. Each check's output is kept in LOG_DIR and printed
# whole once its lane has ended, followed by a line with its verdict and time.
set -u

log_dir=$1
shift
rm -rf "$log_dir"
mkdir -p "$log_dir"

run_check() {
  local check=$1 start status
  start=$(date +%s)
  make --no-print-directory "check-$check" > "$log_dir/$check.log" 2>&1
  status=$?
  echo "$status $(( $(date +%s) - start ))" > "$log_dir/$check.result"
}

run_lane() {
  local step check
  for step in $1; do
    for check in ${step//+/ }; do
      run_check "$check" &
    done
    wait
  done
}

# LANES
checks=()
for lane in "$@"; do
  run_lane "$lane" &
  for step in $lane; do
    checks+=(${step//+/ })
  done
done
wait

# REPORT
passed=0
failed=0
for check in "${checks[@]}"; do
  echo "==== check $check"
  cat "$log_dir/$check.log" 2>/dev/null
  if [ ! -f "$log_dir/$check.result" ]; then
    echo "check $check: FAILED, no result written"
    failed=$((failed + 1))
    continue
  fi
  read -r status seconds < "$log_dir/$check.result"
  if [ "$status" = 0 ]; then
    echo "check $check: passed in $seconds s"
    passed=$((passed + 1))
  else
    echo "check $check: FAILED (exit $status) in $seconds s"
    failed=$((failed + 1))
  fi
done

echo "times by check:"
for check in "${checks[@]}"; do
  [ -f "$log_dir/$check.result" ] && echo "  $check $(cut -d' ' -f2 "$log_dir/$check.result") s"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "${#checks[@]}" -gt 0 ]
