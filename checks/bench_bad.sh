#!/bin/sh
set -u

if [ "$#" -lt 2 ]; then
  echo "usage: bench_bad.sh PERIOD_NS[,PERIOD_NS...] PATCH..."
  exit 2
fi
periods=$(echo "$1" | tr ',' ' ')
shift
message="a register reset delayed the end of staging"
out=build/bench_bad
rm -rf "$out"
mkdir -p "$out"

# PATCHED COPIES
cases=""
for case_patch in "$@"; do
  name=$(basename "$case_patch" .patch)
  if [ ! -s "$case_patch" ]; then
    echo "FAIL bench_bad: $case_patch is missing or empty"
    exit 1
  fi
  mkdir -p "$out/$name"
  cp -r rtl "$out/$name/rtl"
  if ! patch -p1 --fuzz=0 -d "$out/$name" < "$case_patch" > "$out/$name.patch.log" 2>&1; then
    cat "$out/$name.patch.log"
    echo "FAIL bench_bad: $case_patch does not apply to rtl/"
    exit 1
  fi
  if diff -rq rtl "$out/$name/rtl" > /dev/null; then
    echo "FAIL bench_bad: $case_patch left rtl/ unchanged"
    exit 1
  fi
  cases="$cases $name"
done

# RUNS
# Each run has its own time limit, since a hung simulator must fail the step.
failures=0
runs=0
for period in $periods; do
  for copy in clean $cases; do
    runs=$((runs + 1))
    run="$out/${copy}_$period"
    rtl_dir=rtl
    [ "$copy" != clean ] && rtl_dir="$out/$copy/rtl"
    timeout 900 make --no-print-directory bench_case BENCH_CASE_RTL="$rtl_dir" BENCH_CASE_TEST=reset_reg \
      BENCH_CASE_PERIOD_NS="$period" BENCH_CASE_OUT="$run" > "$run.make.log" 2>&1
    status=$?
    log="$run/reset_reg.log"
    if [ "$status" -ne 0 ] || [ ! -s "$log" ]; then
      echo "FAIL $copy at $period ns: the run ended $status or left no log; see $run.make.log"
      failures=$((failures + 1))
      continue
    fi
    grep -E "^reset_reg: read|^BENCH" "$log" | sed 's/^/  /'
    if [ "$copy" = clean ]; then
      if grep -q "^BENCH PASS" "$log"; then
        echo "ok   clean at $period ns: BENCH PASS"
      else
        echo "FAIL clean at $period ns: no BENCH PASS"
        failures=$((failures + 1))
      fi
    elif grep -q "^BENCH PASS" "$log"; then
      echo "FAIL $copy at $period ns: the bench passed the patched copy"
      failures=$((failures + 1))
    elif grep -q "^BENCH FAIL.*$message" "$log"; then
      echo "ok   $copy at $period ns: failed on the staging check"
    else
      echo "FAIL $copy at $period ns: the bench failed, but not on the staging check"
      failures=$((failures + 1))
    fi
  done
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL bench_bad: $failures of $runs runs did not end as required"
  exit 1
fi
echo "PASS bench_bad: reset_reg fails$cases on the staging check and passes the clean copy at $periods ns"
