#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -n 25 "$logs/$name.log" | sed 's/^/      /'
  fi
}

# design, bench, mutants and coverage of both levels side by side
step function make -j 2 signoff-bench-port signoff-bench-tile

# RTL of both levels: no undriven or multiply driven signal, loop or latch
step lint make lint

# tile RTL around reset in four states: control outputs known, scan outputs low
step reset-x-rtl make bench-reset-x

# status counters across bit 26
step status-counters make bench-status

# clock-crossing fifo resets with skewed synchronizers
step fifo-resets make bench-fifo

# partition flow through global placement, then equivalence and constraints
step synth-port make synth-port
step place-port make place-partition
step equiv-port make equiv-port
step early-port make signoff-early-port
step floorplan-port make check-floorplan
step scan-shift-port make scan-shift-port

# tile from its synthesized netlist
step synth-tile make synth-tile
step early-tile make signoff-early-tile

if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
