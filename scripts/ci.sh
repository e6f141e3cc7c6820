#!/usr/bin/env bash
# Landing checks
# Each step is a make target; a step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

run_step() {
    local name="$1"
    shift
    echo "=== ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ${name}: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "=== ${name}: FAILED in $((SECONDS - start)) s"
    fi
}

# Function checks of both levels, in the background beside the flow, which they do not touch
# The mutant checks are left out: at this size they take about 45 minutes a level, and the whole sign-off runs
# make them.
CI_FUNCTION_CHECKS=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage}
function_pid=
function_logs=build/ci-function
start_function() {
    mkdir -p "${function_logs}"
    rm -f "${function_logs}"/*.status
    echo "=== function: ${CI_FUNCTION_CHECKS} on both levels, in the background"
    (
        for level in ringlet_port tonopah_mrb; do
            start=$SECONDS
            make function-${level} FUNCTION_CHECKS="${CI_FUNCTION_CHECKS}" FUNCTION_ARGS="-j 4" \
                > "${function_logs}/${level}.log" 2>&1
            echo "$? $((SECONDS - start))" > "${function_logs}/${level}.status"
        done
    ) &
    function_pid=$!
}

# Wait for the function checks and count each level as a step
finish_function() {
    [ -n "${function_pid}" ] || return 0
    wait "${function_pid}"
    function_pid=
    for level in ringlet_port tonopah_mrb; do
        local status=1 seconds=0
        [ -f "${function_logs}/${level}.status" ] && read -r status seconds < "${function_logs}/${level}.status"
        echo "=== function-${level}: make function-${level} FUNCTION_CHECKS=${CI_FUNCTION_CHECKS}"
        cat "${function_logs}/${level}.log" 2>/dev/null
        if [ "${status}" = 0 ]; then
            passed=$((passed + 1))
            echo "=== function-${level}: passed in ${seconds} s"
        else
            failed=$((failed + 1))
            failures+=("function-${level}")
            echo "=== function-${level}: FAILED in ${seconds} s"
        fi
    done
}

for step in ${CI_STEPS:-lock function flow layout early equiv floorplan netlist handoff}; do
    case "${step}" in
        lock)      run_step lock make signoff-lock ;;
        function)  start_function ;;
        flow)      run_step flow make flow
                   finish_function ;;
        layout)    run_step layout-ringlet_port make layout-ringlet_port
                   run_step layout-tonopah_mrb make layout-tonopah_mrb ;;
        early)     run_step early-ringlet_port make early-ringlet_port
                   run_step early-tonopah_mrb make early-tonopah_mrb ;;
        equiv)     run_step equiv-ringlet_port make equiv-ringlet_port
                   run_step equiv-tonopah_mrb make equiv-tonopah_mrb
                   run_step equiv-step-tonopah_mrb make equiv-step-tonopah_mrb ;;
        floorplan) run_step floorplan make check-floorplan ;;
        netlist)   run_step scan-shift-ringlet_port make scan-shift-ringlet_port
                   run_step scan-shift-tonopah_mrb make scan-shift-tonopah_mrb
                   run_step four-state-ringlet_port make four-state-ringlet_port
                   run_step four-state-tonopah_mrb make four-state-tonopah_mrb
                   run_step netlist-figures make netlist-figures
                   run_step counter-unit make counter-unit ;;
        handoff)   run_step handoff make handoff ;;
        *)         run_step "${step}" false ;;
    esac
done

finish_function

for name in "${failures[@]+"${failures[@]}"}"; do
    echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
