#!/usr/bin/env bash
# Protocol model runs
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../build/model}
limit=300
threads=4
mkdir -p "$build"

# Install the model checker when it is missing.
if ! command -v rumur >/dev/null 2>&1; then
    echo "run_models: installing rumur"
    apt-get install -y rumur >/dev/null 2>&1 \
        || { apt-get update >/dev/null 2>&1 && apt-get install -y rumur >/dev/null 2>&1; }
fi
if ! command -v rumur >/dev/null 2>&1; then
    echo "run_models: FAIL rumur is not installed"
    exit 1
fi

failed=0
for name in pce_messages pce_merge_pipeline; do
    model=$here/murphi/$name.m
    echo "run_models: $name: generating the verifier"
    # Deadlock is checked by the models' own liveness and progress checks, so
    # a bounded run that ends idle is not reported as a deadlock.
    if ! rumur --threads "$threads" --deadlock-detection off \
            --output "$build/$name.c" "$model" > "$build/$name.gen.log" 2>&1; then
        cat "$build/$name.gen.log"
        echo "run_models: $name: FAIL the model does not build"
        failed=1
        continue
    fi

    echo "run_models: $name: compiling"
    if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
            > "$build/$name.cc.log" 2>&1; then
        cat "$build/$name.cc.log"
        echo "run_models: $name: FAIL the verifier does not compile"
        failed=1
        continue
    fi

    echo "run_models: $name: checking, limit ${limit} s, log $build/$name.log"
    start=$(date +%s)
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -E '^[[:space:]]+[0-9]+ states,' "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

    if [ "$status" -eq 124 ]; then
        echo "run_models: $name: FAIL ran past $limit s"
        failed=1
    elif [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
        echo "run_models: $name: PASS in ${seconds} s, $states"
    else
        # print the failing check, which follows rumur's trace header
        awk '/violated/ { print; exit }
             /error trace for the error/ { found = 1; next }
             found && NF { print; exit }' "$build/$name.log"
        echo "run_models: $name: FAIL (exit $status) after ${seconds} s, trace in $build/$name.log"
        failed=1
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "run_models: FAIL"
    exit 1
fi
echo "run_models: PASS"
