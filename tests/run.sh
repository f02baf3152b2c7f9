#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export THREADS=${THREADS:-8}

passed=0
failed=0
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name"
    failed=$((failed + 1))
  fi
}

# sources, lock, testbench, its mutants and coverage at each level
for level in mxu_tile_1200 mxu_1200; do
  step "$level: lock, design, bench, mutants, coverage" signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage -j 12 --out build/signoff/$level.bench
done

# the tile through placement; each step stops on an unconstrained endpoint, a name that matches
# nothing, an illegal macro or an unconnected supply
step "mxu_tile_1200: layout through placement" make -s tile-place
step "mxu_tile_1200: placed netlist equals the sources" make -s tile-equiv
step "mxu_tile_1200: synthesis puts in no clock gates, and a netlist with one fails" make -s check-clock-gates test-check-clock-gates

# the top on the tile's views
step "mxu_1200: layout through placement" make -s top-place
step "mxu_1200: scan reorder keeps each flop's logic loads, and fails on its bad copies" make -s test-scan-reorder

# the bench at 888.89 and 784.31 ps (15/8 and 17/8 of the fabric clock) on the sources and the synthesized
# netlists, where the grade's own period walks the crossings through almost no phases, the status latency
# summary on its good and bad input, and the handshake mutants on the sources at all three periods
step "crossing ratios: bench on the sources and netlists at 15/8 and 17/8" make -s crossing-ratios
step "crossing ratios: status latency summary passes a clean run and fails one without figures" make -s test-status-latency
step "crossing ratios: handshake mutants fail at their periods" make -s test-crossing-ratios

# constraints and taps of each placed level
for level in mxu_tile_1200 mxu_1200; do
  step "$level: early sign-off" signoff run signoff/$level.toml --early build/$level/5_place.def
done

# floorplan and scan targets, and the bad inputs that must fail them
step "floorplan check" make -s check-floorplan
step "floorplan check fails on its bad inputs" make -s test-check-floorplan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
