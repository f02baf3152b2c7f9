#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
export THREADS=${THREADS:-8}

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
: > "$logs/verdicts.txt"
started=$SECONDS

# steps that run side by side write to files of their own, and each is printed whole when it ends
step() {
  local name=$1
  shift
  local log
  log=$(mktemp "$logs/step.XXXXXX")
  local start=$SECONDS
  local verdict=PASS
  "$@" > "$log" 2>&1 < /dev/null || verdict=FAIL
  {
    flock 9
    echo "== $name"
    cat "$log"
    echo "$verdict $name ($((SECONDS - start)) s)"
    echo "$verdict" >> "$logs/verdicts.txt"
  } 9>> "$logs/print.lock"
}

# sources, lock, testbench, its mutants and coverage at each level
bench() {
  local level=$1
  step "$level: lock, design, bench, mutants, coverage" signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage \
    -j "$THREADS" --out build/signoff/$level.bench
}

# the bench at 833.33, 888.89 and 784.31 ps (2/1, 15/8 and 17/8 of the fabric clock) on the sources with the checks
# bound to the host's handshakes and status snapshot, since the grade's own period walks the crossings through almost
# no phases; the handshake mutants and the old PENDING term, which it must catch at every period, and the status
# latency summary on its good and bad inputs
sources() {
  bench mxu_tile_1200
  step "sources: bench at 2/1, 15/8 and 17/8 with the bound checks" make -s crossing-ratios-rtl
  step "sources: handshake mutants and the old PENDING term fail at their periods" make -s test-crossing-ratios-rtl
  step "sources: status latency summary passes a clean run and fails one without figures and the old PENDING term" \
    make -s test-status-latency
}

# the proofs that show drawn mutants which no run can see equivalent, and a hand mutant equivalent, with their bad
# inputs
proofs() {
  step "sources: proofs of the equivalent mutants, and their bad inputs" make -s -j 3 proofs test-proofs
}

# the tile's placed netlist against the sources, its clock gates and its early sign-off
tile() {
  step "mxu_tile_1200: placed netlist equals the sources" make -s tile-equiv
  step "mxu_tile_1200: synthesis puts in no clock gates, and a netlist with one fails" make -s check-clock-gates test-check-clock-gates
  step "mxu_tile_1200: early sign-off" signoff run signoff/mxu_tile_1200.toml --early build/mxu_tile_1200/5_place.def
}

# the top through placement on the tile's views
top() {
  step "mxu_wide_1200: layout through placement" make -s top-place
  step "mxu_wide_1200: scan reorder keeps each flop's logic loads, and fails on its bad copies" make -s test-scan-reorder
  step "mxu_wide_1200: early sign-off" signoff run signoff/mxu_wide_1200.toml --early build/mxu_wide_1200/5_place.def
}

# the bench at the three periods on both levels' synthesized netlists, and the handshake mutants in the top's netlist
netlists() {
  step "crossing ratios: bench on the synthesized netlists at 2/1, 15/8 and 17/8" make -s crossing-ratios-netlist
  step "crossing ratios: handshake mutants in the top's netlist fail at their periods" make -s test-crossing-ratios-netlist
}

# floorplan targets of both routed levels, and the bad inputs that must fail them
floorplan() {
  step "floorplan check" make -s check-floorplan
  step "floorplan check fails on its bad inputs" make -s test-check-floorplan
}

bench mxu_wide_1200 &
sources &
proofs &

# release 1.1's tile, whose pins both levels take, and the tile's layout on to the views that the top reads are built
# once before the two levels start, since each would otherwise build them in the same folder; each layout step stops
# on an unconstrained endpoint, a name that matches nothing, an illegal macro or an unconnected supply
step "release 1.1: tile, whose pins both levels take" make -s build/release-1.1/mxu_tile/final.def
step "mxu_tile_1200: layout through placement, and on to the views that the top reads" make -s tile-place tile-views
tile &
tile_lane=$!
top &
top_lane=$!
wait "$tile_lane" "$top_lane"

# the netlist runs read both levels' synthesized netlists, and the floorplan check routes both levels
netlists &
floorplan &
wait

passed=$(grep -c '^PASS$' "$logs/verdicts.txt")
failed=$(grep -c '^FAIL$' "$logs/verdicts.txt")
echo "tests/run.sh took $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
