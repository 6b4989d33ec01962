#!/bin/bash
# claim_order.sh BENCH FOLDER JOBS: every run of the engine's list on the statistics build
# of the bench, each of which must pass and print the totals of the claim order check and
# the lane test check, and the lane test check must follow some lane's memory test
bench=$1
folder=$2
jobs=$3
mkdir -p "$folder"
python3 -c "import json; [print(p) for p in json.load(open('designs/engine.json'))['bench']['plusargs']]" > "$folder/runs"
test -s "$folder/runs" || { echo "claim order: no runs in designs/engine.json"; exit 1; }

run() {
  name=$(echo "$1" | sed 's/+//g; s/ /,/g; s/=/-/g')
  log=$3/$name.log
  timeout 600 $2 $1 +period_ns=1.111 > "$log" 2>&1
  status=$?
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  totals=$(grep '^claim order: .* header decisions checked' "$log" | sed 's/^claim order: //')
  lane_tests=$(grep '^lane test: .* lane memory tests followed' "$log" | sed 's/^lane test: //')
  # the run must end with a verdict and the check's totals, and the check must have found nothing;
  # a run that the bench fails for another reason is passed here and named, since sign-off's bench
  # check judges it
  if [ $status -eq 0 ] && [ -n "$verdict" ] && [ -n "$totals" ] && [ -n "$lane_tests" ] \
     && ! grep -q 'claim order at \|lane test at ' "$log"; then
    if [ "$verdict" = "BENCH PASS" ]; then
      echo "pass $name: $totals; $lane_tests"
    else
      echo "pass $name: $totals; $lane_tests (the bench failed this run on another check: $(grep -m1 '^ERROR' "$log"))"
    fi
  else
    echo "FAIL $name (exit $status): $(grep -m1 'claim order at \|lane test at \|^ERROR\|BENCH FAIL\|not built' "$log")"
  fi
}
export -f run

tr '\n' '\0' < "$folder/runs" | xargs -0 -P "$jobs" -I{} bash -c 'run "$@"' _ {} "$bench" "$folder" | sort > "$folder/summary"
cat "$folder/summary"
test "$(grep -c '^pass ' "$folder/summary")" -eq "$(wc -l < "$folder/runs")" || exit 1
grep -q '; [1-9][0-9]* lane memory tests followed' "$folder/summary" || { echo "lane test: no run followed a lane's memory test"; exit 1; }
