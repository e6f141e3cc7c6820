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

for step in ${CI_STEPS:-lock function flow layout early equiv floorplan netlist handoff}; do
    case "${step}" in
        lock)      run_step lock make signoff-lock ;;
        function)  run_step function-ringlet_port make function-ringlet_port
                   run_step function-tonopah_mrb make function-tonopah_mrb ;;
        flow)      run_step flow make flow ;;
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

for name in "${failures[@]+"${failures[@]}"}"; do
    echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
