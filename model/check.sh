#!/bin/bash
# check.sh MODEL NAME EXPECT [CONST=VALUE ...]
# EXPECT is "pass", or a fragment of the message that the run must fail with.
set -u
model=$1
name=$2
expect=$3
shift 3
dir=${BUILD:-../build/models}
threads=${THREADS:-4}
mkdir -p "$dir"

cp "$model.m" "$dir/$name.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $key: " "$dir/$name.m" || { echo "FAIL $name: no constant $key"; exit 1; }
  sed -i "s/^  $key: .*;/  $key: $value;/" "$dir/$name.m"
done

# the lane model is a clocked loop, so its deadlock check is the liveness property
deadlock=stuck
[ "$model" = lane ] && deadlock=off
rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" "$dir/$name.m" --output "$dir/$name.c" || { echo "FAIL $name: rumur"; exit 1; }
${CC:-cc} -std=c11 -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread || { echo "FAIL $name: compile"; exit 1; }

start=$(date +%s)
"$dir/$name" > "$dir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$dir/$name.log" | tail -1)

if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$dir/$name.log"; then
    echo "PASS $name: ${states} states, ${seconds} s"
    exit 0
  fi
  echo "FAIL $name: exit $status, see $dir/$name.log"
  grep -E "failed|violated|deadlock|not hit|error" "$dir/$name.log" | head -5
  exit 1
fi

if [ $status -ne 0 ] && grep -q -- "$expect" "$dir/$name.log"; then
  echo "PASS $name fails as expected: $expect (${seconds} s)"
  exit 0
fi
echo "FAIL $name: expected a failure with \"$expect\", exit $status, see $dir/$name.log"
exit 1
