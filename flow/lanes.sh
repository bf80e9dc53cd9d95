#!/bin/bash
# Make steps in lanes side by side: lanes.sh STEP_DIR "CPUS STEP STEP:AFTER ..." "CPUS STEP ...".
# A lane runs its steps in order on its own cores. STEP:AFTER waits until step AFTER of another
# lane has ended. Every step runs even when one before it fails; each step's output goes to
# STEP_DIR/STEP.log, and all of it is printed in the order of the lanes once every lane has ended.
step_dir=$1
shift
make_command=${MAKE:-make}
mkdir -p "$step_dir"
rm -f "$step_dir"/*.status "$step_dir"/*.lane

run_lane() {
    local index=$1 cpus=$2
    shift 2
    for item in "$@"; do
        local step=${item%%:*} after=""
        [ "$item" != "$step" ] && after=${item#*:}
        if [ -n "$after" ]; then
            # A step that another lane never reaches counts as failed once that lane has ended.
            while [ ! -f "$step_dir/$after.status" ]; do
                if [ "$(ls "$step_dir"/*.lane 2>/dev/null | wc -l)" -ge $((lanes - 1)) ]; then
                    [ -f "$step_dir/$after.status" ] || echo 1 > "$step_dir/$after.status"
                    break
                fi
                sleep 10
            done
        fi
        local start=$SECONDS status=0
        taskset -c "$cpus" "$make_command" --no-print-directory "$step" > "$step_dir/$step.log" 2>&1 || status=1
        echo $status > "$step_dir/$step.status"
        printf '=== %-20s %s after %d s\n' "$step" "$([ $status -eq 0 ] && echo passed || echo FAILED)" $((SECONDS - start))
    done
    touch "$step_dir/$index.lane"
}

lanes=$#
index=0
for lane in "$@"; do
    index=$((index + 1))
    run_lane $index $lane &
done
wait

# LOGS AND COUNT
passed=0
failed=0
failures=""
for lane in "$@"; do
    for item in ${lane#* }; do
        step=${item%%:*}
        echo "=== $step"
        cat "$step_dir/$step.log"
        if [ "$(cat "$step_dir/$step.status" 2>/dev/null)" = 0 ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures="$failures $step"
        fi
    done
done
[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
