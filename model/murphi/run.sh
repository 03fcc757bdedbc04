#!/bin/sh
# Murphi models of the packet rules and the context pipeline (make model)
set -eu

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
build=${MODEL_BUILD:-$repo/build/model}
threads=4
model_limit=300
mutant_limit=60
mkdir -p "$build"

for tool in rumur cc timeout; do
    if ! command -v "$tool" >/dev/null 2>&1; then
        echo "run.sh: $tool not found (apt package rumur, a C compiler, coreutils)" >&2
        exit 1
    fi
done

# build one checker: compile NAME from SOURCE
compile() {
    rumur --threads "$threads" --quiet "$2" --output "$build/$1.c"
    cc -O2 -mcx16 -std=c11 "$build/$1.c" -o "$build/$1" -lpthread
}

# run one checker under a time limit; prints pass, fail or timeout
check() {
    if timeout "$2" "$build/$1" >"$build/$1.log" 2>&1; then
        status=0
    else
        status=$?
    fi
    if [ "$status" -eq 124 ]; then
        echo timeout
    elif grep -q "No error found" "$build/$1.log"; then
        echo pass
    else
        echo fail
    fi
}

failures=0

# Every switch, turned off, must give a counterexample.
echo "switch                         model               result"
for model in channel_messages context_pipeline; do
    for switch in $(sed -n 's/^  \([A-Z_]*\): true;$/\1/p' "$here/$model.m"); do
        name="${model}_no_${switch}"
        sed "s/^  $switch: true;$/  $switch: false;/" "$here/$model.m" >"$build/$name.m"
        compile "$name" "$build/$name.m"
        result=$(check "$name" "$mutant_limit")
        if [ "$result" = fail ]; then
            reason=$(grep -A2 "error trace for" "$build/$name.log" | sed -n 3p \
                     | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //')
            printf '%-30s %-19s counterexample (%s)\n' "$switch" "$model" "$reason"
        else
            printf '%-30s %-19s NOT CAUGHT (%s)\n' "$switch" "$model" "$result"
            failures=$((failures + 1))
        fi
    done
done
echo

# The models themselves must pass.
for model in channel_messages context_pipeline; do
    compile "$model" "$here/$model.m"
    start=$(date +%s)
    result=$(check "$model" "$model_limit")
    seconds=$(( $(date +%s) - start ))
    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$model.log" | tail -1)
    printf '%-19s %-8s %12s states %5s s\n' "$model" "$result" "${states:-?}" "$seconds"
    if [ "$result" != pass ]; then
        failures=$((failures + 1))
        grep -A2 "error trace for" "$build/$model.log" | sed -n 3p || true
    fi
done

if [ "$failures" -ne 0 ]; then
    echo "run.sh: $failures check(s) failed, logs in $build" >&2
    exit 1
fi
