#!/bin/sh
# One chain of the test command: make targets run one after another, each even after one before
# it has failed.
#
#   scripts/test_chain.sh CHAIN STEP...
#
# A step is a target with the make variables that select its configuration, joined by colons:
# place:GRADE=900 or signoff-ci:ECO=eco1:GRADE=900:LANES=2. Each step prints a line
#
#   time: CONFIGURATION TARGET SECONDS s (pass|FAIL)
#
# with the configuration's name as make gives it, and the chain's last line is
#
#   chain CHAIN: PASS            or            chain CHAIN: FAIL: CONFIGURATION TARGET, ...
#
# The exit status is 1 if any step failed, or if a step's configuration could not be named.
set -u

if [ $# -lt 2 ]; then
    echo "test_chain: usage: test_chain.sh CHAIN STEP..." >&2
    exit 2
fi
chain=$1
shift
failed=""
chain_start=$(date +%s)

for step in "$@"; do
    target=${step%%:*}
    variables=""
    if [ "$target" != "$step" ]; then
        variables=$(printf '%s' "${step#*:}" | tr ':' ' ')
    fi
    # shellcheck disable=SC2086
    name=$(make --no-print-directory -s test-name $variables 2>&1) || {
        echo "time: ? $target 0 s FAIL"
        echo "test_chain: no configuration for '$variables': $name"
        failed="$failed, ? $target"
        continue
    }
    echo "== $target, $name${variables:+ ($variables)}"
    start=$(date +%s)
    # shellcheck disable=SC2086
    if make --no-print-directory "$target" $variables; then
        verdict=pass
    else
        verdict=FAIL
        failed="$failed, $name $target"
    fi
    echo "time: $name $target $(( $(date +%s) - start )) s $verdict"
done

echo "time: chain $chain $(( $(date +%s) - chain_start )) s"
if [ -n "$failed" ]; then
    echo "chain $chain: FAIL: ${failed#, }"
    exit 1
fi
echo "chain $chain: PASS"
