#!/bin/bash
set -u
export JOBS=4  # top-level scenarios side by side
export FAULT_SET=ci  # the release runs every planted fault
stages=(preflight-planted lint pins rates-check model-test tb-short units netlist-data synth crossings pack faults handoff)
passed=0
failed=0
summary=()
mkdir -p build/ci

for stage in "${stages[@]}"; do
  log=build/ci/$stage.log
  start=$(date +%s)
  make --no-print-directory $stage > $log 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  echo "==== $stage: exit $status after ${seconds} s, last lines of $log"
  tail -n 25 $log
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    summary+=("$(printf '%-12s pass %6d s' $stage $seconds)")
  else
    failed=$((failed + 1))
    summary+=("$(printf '%-12s FAIL %6d s' $stage $seconds)")
  fi
done

echo "==== summary"
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
