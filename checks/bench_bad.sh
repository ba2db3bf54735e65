#!/bin/sh
set -u

if [ "$#" -lt 2 ]; then
  echo "usage: bench_bad.sh PERIOD_NS[,PERIOD_NS...] CASE..."
  echo "  CASE is PATCH, which reset_reg must fail on its staging check, or PATCH:TEST:MESSAGE,"
  echo "  which TEST must fail with a BENCH FAIL line that holds MESSAGE"
  exit 2
fi
periods=$(echo "$1" | tr ',' ' ')
shift
staging_message="a register reset delayed the end of staging"
out=build/bench_bad
tab=$(printf '\t')
rm -rf "$out"
mkdir -p "$out"

# CASES AND PATCHED COPIES
# A patch named by several cases is applied once, and one run of a test serves every case on
# it.
: > "$out/cases.tsv"
for spec in "$@"; do
  case "$spec" in
    *:*)
      case_patch=${spec%%:*}
      rest=${spec#*:}
      test_name=${rest%%:*}
      message=${rest#*:}
      if [ "$rest" = "$test_name" ] || [ -z "$test_name" ] || [ -z "$message" ]; then
        echo "FAIL bench_bad: case '$spec' does not give PATCH:TEST:MESSAGE"
        exit 1
      fi
      ;;
    *)
      case_patch=$spec
      test_name=reset_reg
      message=$staging_message
      ;;
  esac
  name=$(basename "$case_patch" .patch)
  if [ ! -s "$case_patch" ]; then
    echo "FAIL bench_bad: $case_patch is missing or empty"
    exit 1
  fi
  if [ ! -d "$out/$name" ]; then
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
  fi
  printf '%s\t%s\t%s\n' "$name" "$test_name" "$message" >> "$out/cases.tsv"
done
tests=$(cut -f2 "$out/cases.tsv" | sort -u | tr '\n' ' ')

# RUNS
# Each run has its own time limit, since a hung simulator must fail the step.
bench_run() {
  rtl_dir=$1
  test_name=$2
  period=$3
  run=$4
  if [ -f "$run.status" ]; then
    return
  fi
  timeout 900 make --no-print-directory bench_case BENCH_CASE_RTL="$rtl_dir" \
    BENCH_CASE_TEST="$test_name" BENCH_CASE_PERIOD_NS="$period" BENCH_CASE_OUT="$run" \
    < /dev/null > "$run.make.log" 2>&1
  echo $? > "$run.status"
  grep -E "^$test_name: (read of|.*reads of neither)|^BENCH (PASS|FAIL [0-9]+ errors)" \
    "$run/$test_name.log" 2>/dev/null | sed 's/^/  /'
}

failures=0
runs=0
for period in $periods; do
  for test_name in $tests; do
    runs=$((runs + 1))
    run="$out/clean_${test_name}_$period"
    bench_run rtl "$test_name" "$period" "$run"
    log="$run/$test_name.log"
    if [ "$(cat "$run.status")" -ne 0 ] || [ ! -s "$log" ]; then
      echo "FAIL clean $test_name at $period ns: the run ended $(cat "$run.status") or left no log; see $run.make.log"
      failures=$((failures + 1))
    elif grep -q "^BENCH PASS" "$log"; then
      echo "ok   clean $test_name at $period ns: BENCH PASS"
    else
      echo "FAIL clean $test_name at $period ns: no BENCH PASS"
      failures=$((failures + 1))
    fi
  done
  while IFS="$tab" read -r name test_name message; do
    runs=$((runs + 1))
    run="$out/${name}_${test_name}_$period"
    bench_run "$out/$name/rtl" "$test_name" "$period" "$run"
    log="$run/$test_name.log"
    if [ "$(cat "$run.status")" -ne 0 ] || [ ! -s "$log" ]; then
      echo "FAIL $name in $test_name at $period ns: the run ended $(cat "$run.status") or left no log; see $run.make.log"
      failures=$((failures + 1))
    elif grep -q "^BENCH PASS" "$log"; then
      echo "FAIL $name in $test_name at $period ns: the bench passed the patched copy"
      failures=$((failures + 1))
    elif grep "^BENCH FAIL" "$log" | grep -qF -- "$message"; then
      echo "ok   $name in $test_name at $period ns: failed with '$message'"
    else
      echo "FAIL $name in $test_name at $period ns: the bench failed, but not with '$message'"
      failures=$((failures + 1))
    fi
  done < "$out/cases.tsv"
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL bench_bad: $failures of $runs runs did not end as required"
  exit 1
fi
echo "PASS bench_bad: every case fails its test with its message, and the clean copy passes ${tests}at $periods ns"
