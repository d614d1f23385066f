#!/bin/sh
# run.sh MODEL NAME EXPECT [CONST=VALUE ...] [-safety]
# EXPECT is "pass" or the text of the property or assertion that must fail
set -u
model=$1
name=$2
expect=$3
shift 3
out=${BUILD:-build/model}
mkdir -p "$out"
work=$out/$name.m
cp "$model" "$work"

for setting in "$@"; do
    if [ "$setting" = "-safety" ]; then
        # the liveness pass of the verifier does not fit five minutes at this size
        sed -i '/^liveness/,$d' "$work"
        continue
    fi
    const=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $const : [0-9]*;" "$work" || { echo "$name: no constant $const in $model"; exit 1; }
    sed -i "s/^  $const : [0-9]*;/  $const : $value;/" "$work"
done

rumur --threads 4 --deadlock-detection stuck --output "$out/$name.c" "$work" || exit 1
cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout 300 "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -a -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -1)

if [ $status -eq 124 ]; then
    echo "$name: FAIL, past five minutes"
    exit 1
fi
if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -a -q "No error found" "$out/$name.log"; then
        echo "$name: PASS, $states, $seconds s"
        exit 0
    fi
    echo "$name: FAIL, $(grep -a -m1 -E 'Assertion failed|invariant .* failed|liveness property|deadlock|error:' "$out/$name.log")"
    exit 1
fi
if [ $status -ne 0 ] && grep -a -q -F "$expect" "$out/$name.log"; then
    echo "$name: FAILS AS EXPECTED ($expect), $states, $seconds s"
    exit 0
fi
echo "$name: FAIL, expected a violation of \"$expect\""
exit 1
