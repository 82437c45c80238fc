#!/bin/bash
# The project's test command: unit benches, sign-off's function checks, the flow
# through placement with its early sign-off, the floorplan check, the reset check, the
# SRAM antenna diodes on the placed database and the self-test of the GDS antenna check.
set -u
build=${BUILD:-build}
logs=$build/check
mkdir -p "$logs"
rm -f "$logs"/*.result

# The units, the function checks and the flow don't depend on each other, so they run
# side by side, and the flow through placement with its early sign-off is the longest
# of the three. The flow keeps its 8 threads, but most of placement runs on one or two,
# so the three stay within the 15 cores of the CI machine.
unit_jobs=${UNIT_JOBS:-2}
function_cores=${FUNCTION_CORES:-6}
flow_cores=${NUM_CORES:-8}
early_cores=${EARLY_CORES:-9}

step() {
    name=$1
    shift
    start=$(date +%s)
    if "$@" >"$logs/$name.log" 2>&1; then
        verdict=PASS
    else
        verdict=FAIL
    fi
    echo "$verdict $(( $(date +%s) - start ))" >"$logs/$name.result.tmp"
    mv "$logs/$name.result.tmp" "$logs/$name.result"
}

signoff_verdict() {
    log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -1 "$log" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)'
}

place_failed() {
    echo "not run, because the flow through placement failed"
    return 1
}

# Each step runs in a session of its own, so that an interrupted check can end the
# steps' tools too
export logs
export -f step signoff_verdict place_failed
declare -A pids
begin() {
    name=$1
    shift
    setsid bash -c 'step "$@"' step "$name" "$@" </dev/null &
    pids[$name]=$!
}

stop() {
    for pid in "${pids[@]}"; do
        kill -- "-$pid" 2>/dev/null
    done
    exit 1
}
trap stop INT TERM

started=$(date +%s)
echo "== units, function and place started"
begin units env UNIT_JOBS="$unit_jobs" bash scripts/run_units.sh "$build/units"
begin function signoff_verdict "$build/function.log" run signoff/southerly_iwf.toml \
    --only "${SIGNOFF_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}" -j "$function_cores" \
    --out "$build/signoff-function"
begin place make BUILD="$build" NUM_CORES="$flow_cores" place
begin antennas make BUILD="$build" antenna-gds-selftest

# Results in the order that the steps end. The early sign-off, the floorplan check, the
# reset check of the synthesized netlist and the diode check start once placement has
# passed, and fail without it.
passed=0
failed=0
reported=" "
while [ $((passed + failed)) -lt 8 ]; do
    sleep 2
    for name in units function place antennas early floorplan resets diodes; do
        case "$reported" in
            *" $name "*) continue ;;
        esac
        [ -n "${pids[$name]:-}" ] || continue
        if [ ! -f "$logs/$name.result" ]; then
            kill -0 "${pids[$name]}" 2>/dev/null && continue
            [ -f "$logs/$name.result" ] || echo "FAIL 0" >"$logs/$name.result"
        fi
        read -r verdict seconds <"$logs/$name.result"
        echo "== $name"
        cat "$logs/$name.log"
        echo "== $name: $verdict ($seconds s)"
        if [ "$verdict" = PASS ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
        fi
        reported="${reported}$name "
        if [ "$name" = place ]; then
            odb="$build/flow/results/ihp-sg13g2/southerly_iwf/base/3_place.odb"
            if [ "$verdict" = PASS ]; then
                begin early signoff_verdict "$build/early.log" run signoff/southerly_iwf.toml \
                    --early "$odb" -j "$early_cores" --out "$build/signoff-early"
                begin floorplan make BUILD="$build" check-floorplan
                begin resets make BUILD="$build" check-resets
                begin diodes make BUILD="$build" check-macro-diodes
            else
                begin early place_failed
                begin floorplan place_failed
                begin resets place_failed
                begin diodes place_failed
            fi
        fi
    done
done
wait

echo "== all steps: $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 8 ]
