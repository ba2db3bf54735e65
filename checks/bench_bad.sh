#!/bin/sh
set -u

if [ "$#" -lt 2 ]; then
  echo "usage: bench_bad.sh PATCH PERIOD_NS..."
  exit 2
fi
case_patch=$1
shift
message="STG_STATUS reads did not meet the end of staging"
out=build/bench_bad
rm -rf "$out"
mkdir -p "$out/case"
cp -r rtl "$out/case/rtl"

# PATCHED COPY
if [ ! -s "$case_patch" ]; then
  echo "FAIL bench_bad: $case_patch is missing or empty"
  exit 1
fi
if ! patch -p1 --fuzz=0 -d "$out/case" < "$case_patch" > "$out/patch.log" 2>&1; then
  cat "$out/patch.log"
  echo "FAIL bench_bad: $case_patch does not apply to rtl/"
  exit 1
fi
if diff -rq rtl "$out/case/rtl" > /dev/null; then
  echo "FAIL bench_bad: $case_patch left rtl/ unchanged"
  exit 1
fi

# RUNS
# Each run has its own time limit, since a hung simulator must fail the step.
failures=0
for period in "$@"; do
  for copy in clean case; do
    run="$out/${copy}_$period"
    rtl_dir=rtl
    [ "$copy" = case ] && rtl_dir="$out/case/rtl"
    timeout 900 make --no-print-directory bench_case BENCH_CASE_RTL="$rtl_dir" BENCH_CASE_TEST=reset_reg \
      BENCH_CASE_PERIOD_NS="$period" BENCH_CASE_OUT="$run" > "$out/${copy}_$period.make.log" 2>&1
    status=$?
    log="$run/reset_reg.log"
    if [ "$status" -ne 0 ] || [ ! -s "$log" ]; then
      echo "FAIL $copy at $period ns: the run ended $status or left no log; see $out/${copy}_$period.make.log"
      failures=$((failures + 1))
      continue
    fi
    grep -E "^reset_reg:|^BENCH" "$log" | sed 's/^/  /'
    if [ "$copy" = clean ]; then
      if grep -q "^BENCH PASS" "$log"; then
        echo "ok   clean at $period ns: BENCH PASS"
      else
        echo "FAIL clean at $period ns: no BENCH PASS"
        failures=$((failures + 1))
      fi
    elif grep -q "^BENCH PASS" "$log"; then
      echo "FAIL case at $period ns: the bench passed the patched copy"
      failures=$((failures + 1))
    elif grep -q "^BENCH FAIL.*$message" "$log"; then
      echo "ok   case at $period ns: failed on the staging check"
    else
      echo "FAIL case at $period ns: the bench failed, but not on the staging check"
      failures=$((failures + 1))
    fi
  done
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL bench_bad: $failures of $(($# * 2)) runs did not end as required"
  exit 1
fi
echo "PASS bench_bad: reset_reg fails $case_patch on the staging check and passes the clean copy at $*"
