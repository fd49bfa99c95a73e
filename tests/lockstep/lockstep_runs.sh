#!/usr/bin/env bash
# ------------------------------------------------------------------
# lockstep_runs.sh : bench runs of a lockstep build, judged
# ------------------------------------------------------------------
#
# Usage: lockstep_runs.sh BINARY LOG_FOLDER [JOBS]
#
# results.txt in LOG_FOLDER holds one line a run: the verdict (pass,
# mismatch, bench, open or broken), compared cycles, mismatches and the
# run's plusargs. The script fails unless every run passes or is open.

set -uo pipefail

binary=$1
logs=$2
jobs=${3:-4}
timeout_seconds=${LOCK_TIMEOUT:-300}
period=$(jq -r '.clocks[0].period_ns' design.json)

[ -x "$binary" ] || { echo "$binary is not built"; exit 1; }
rm -rf "$logs" && mkdir -p "$logs"
jq -r '.bench.plusargs[]' design.json > "$logs/runs.txt"
cat tb/more_runs.txt >> "$logs/runs.txt" || exit 1
[ -s "$logs/runs.txt" ] || { echo "design.json lists no bench runs"; exit 1; }

log_name() {
    echo "$logs/$(echo "$1" | tr -d '+' | tr ' =' ',_')"
}

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# The error limit is raised so that a run with mismatches goes on to
# its end and prints its summary, instead of stopping at the first.
run_one() {
    local name start
    name=$(log_name "$1")
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout "$timeout_seconds" "$binary" $1 +period_ns="$period" +verilator+error+limit+1000 \
        > "$name.log" 2>&1
    echo $? > "$name.rc"
    echo "$(date +%s.%N) - $start" | bc > "$name.seconds"
}

while read -r args; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_one "$args" &
done < "$logs/runs.txt"
wait

# ------------------------------------------------------------------
# Verdicts
# ------------------------------------------------------------------

# pass:     BENCH PASS as the last bench line, no error, cycles
#           compared and none of them mismatched
# mismatch: the run ended with its summary and reports mismatches
# bench:    the cores agree but the bench failed the run
# broken:   the run crashed, timed out or compared no cycle
passed=0
failed=0
listed=0
: > "$logs/results.txt"

# A run whose own bench failure is an open item of signoff/pending
# (bench_more:NAME) is still compared, and only a mismatch fails it
open_runs=$(sed -n 's/^bench_more:\([^ ]*\).*/\1/p' signoff/pending 2>/dev/null)

while read -r args; do
    name=$(log_name "$args")
    log=$name.log
    rc=$(cat "$name.rc")
    seconds=$(cat "$name.seconds")
    summary=$(grep -E '^LOCKSTEP [^ ]+: [0-9]+ cycles compared, [0-9]+ mismatches in [0-9]+ nets?$' "$log" | tail -1)
    cycles=$(echo "$summary" | sed -nE 's/.*: ([0-9]+) cycles.*/\1/p')
    mismatches=$(echo "$summary" | sed -nE 's/.*, ([0-9]+) mismatches.*/\1/p')
    nets=$(echo "$summary" | sed -nE 's/.* in ([0-9]+) nets?$/\1/p')
    last=$(grep -v -e '^- ' -e '^LOCKSTEP ' "$log" | tail -1)

    if [ -z "$summary" ] || [ "${cycles:-0}" -eq 0 ] || [ "$rc" -eq 124 ]; then
        verdict=broken
    elif [ "$mismatches" -ne 0 ]; then
        verdict=mismatch
    elif [ "$rc" -ne 0 ] || [ "$last" != "BENCH PASS" ] ||
         grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
        verdict=bench
        test_name=$(echo "$args" | sed -n 's/^+test=\([^ ]*\)$/\1/p')
        if [ -n "$test_name" ] && echo "$open_runs" | grep -qx "$test_name"; then
            verdict=open
        fi
    else
        verdict=pass
    fi
    echo "$verdict ${cycles:-0} ${mismatches:-0} $args" >> "$logs/results.txt"

    case $verdict in
        pass)     detail="" ;;
        mismatch) detail=${summary#*, } ;;
        bench)    detail="bench failed" ;;
        open)     detail="bench failed, an open item of signoff/pending" ;;
        broken)   detail="no summary, exit code $rc" ;;
    esac
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
        word=PASS
    elif [ "$verdict" = open ]; then
        listed=$((listed + 1))
        word=OPEN
    else
        failed=$((failed + 1))
        word=FAIL
    fi
    printf '%s %-22s %8d cycles compared %6.1f s%s\n' "$word" "$args" "${cycles:-0}" "$seconds" "${detail:+  $detail}"
    if [ "$verdict" != pass ]; then
        grep -e 'LOCKSTEP MISMATCH' -e 'BENCH FAIL' -e '%Error' "$log" | head -8 | sed 's/^.*\(LOCKSTEP MISMATCH\)/\1/; s/^/    /'
    fi
done < "$logs/runs.txt"

echo "$passed passed, $listed open, $failed failed"
[ "$failed" -eq 0 ]
