#!/bin/bash
# Model-check the lane pipeline at the real rules and with each rule taken out
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=$(cd "$here/../.." && pwd)/build/murphi
limit=300
passed=0
failed=0

if ! command -v rumur > /dev/null; then
    echo "FAIL rumur is not installed (apt-get install rumur)"
    exit 1
fi

# check NAME EXPECTED [CONSTANT VALUE]...
# EXPECTED is "pass" or a pattern for the error that the checker must find.
# Which of several errors is reported first depends on thread timing.
check() {
    local name=$1
    local expected=$2
    shift 2
    local dir=$out/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp "$here/lane_pipeline.m" "$dir/model.m"

    while [ $# -gt 0 ]; do
        sed -i "s/^  $1 : .*;/  $1 : $2;/" "$dir/model.m"
        if ! grep -q "^  $1 : $2;" "$dir/model.m"; then
            echo "FAIL $name: no constant $1 in the model"
            failed=$((failed + 1))
            return
        fi
        shift 2
    done

    if ! rumur --threads 2 --deadlock-detection stuck --pack-state off \
            "$dir/model.m" --output "$dir/model.c" > "$dir/rumur.log" 2>&1; then
        echo "FAIL $name: rumur did not translate the model, see $dir/rumur.log"
        failed=$((failed + 1))
        return
    fi
    if ! gcc -std=c11 -O2 -mcx16 "$dir/model.c" -o "$dir/checker" -lpthread > "$dir/gcc.log" 2>&1; then
        echo "FAIL $name: gcc did not compile the checker, see $dir/gcc.log"
        failed=$((failed + 1))
        return
    fi

    local start=$SECONDS
    timeout $limit "$dir/checker" > "$dir/checker.log" 2>&1
    local status=$?
    local seconds=$((SECONDS - start))
    local states
    states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$dir/checker.log" | tail -1)
    local found
    found=$(sed -n '/error trace for the error/{n;n;p;q}' "$dir/checker.log" |
            sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')

    if [ $status -eq 124 ]; then
        echo "FAIL $name: stopped after $limit s"
        failed=$((failed + 1))
    elif [ "$expected" = pass ]; then
        if [ $status -eq 0 ] && grep -q 'No error found' "$dir/checker.log"; then
            echo "PASS $name: no error, $states in $seconds s"
            passed=$((passed + 1))
        else
            echo "FAIL $name: ${found:-exit status $status}, see $dir/checker.log"
            failed=$((failed + 1))
        fi
    elif [ $status -ne 0 ] && [[ "$found" =~ $expected ]]; then
        echo "PASS $name: found \"$found\" in $seconds s"
        passed=$((passed + 1))
    else
        echo "FAIL $name: expected \"$expected\", got ${found:-exit status $status}"
        failed=$((failed + 1))
    fi
}

# real rules
check pass_order pass
check any_address pass PASS_ORDER false

# each rule or bypass taken out must be caught
data="addend|differs from the shadow|holds the shadow"
check no_rule_one "a beat past the third of its pass waits on rule 2" RULE_ONE false
check no_rule_two "a beat read meets a write-back in one bank" RULE_TWO false
check no_sum_forwarding "$data" FORWARD_SUM false
check no_write_forwarding "$data" FORWARD_WRITE false

# flush of 8 is the shortest that holds
check shortest_flush pass FLUSH 8
check flush_too_short "a drain read meets a write-back in one bank" FLUSH 7

# one multiplier fails without rule 2 and holds with it
check one_multiplier_no_rule_two "a beat read meets a write-back in one bank" MULTIPLIERS_PER_LANE 1 RULE_TWO false
check one_multiplier pass MULTIPLIERS_PER_LANE 1

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
