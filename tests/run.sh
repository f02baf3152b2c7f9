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

# sources, lock, testbench, its mutants and coverage at each level, and of the metal-only change on its
# patched sources
bench() {
  local level=$1
  step "$level: lock, design, bench, mutants, coverage" signoff run signoff/$level.toml --only lock,design,bench,mutants,coverage \
    -j "$THREADS" --out build/signoff/$level.bench
}

# the patched bench at the three periods on the patched sources, the old PENDING term and the release's handshake
# mutants, which it must catch at their periods, and the proofs that show the drawn mutants that no run can see
# equivalent
pending() {
  bench mxu_tile_1200
  bench mxu_1200_pending
  step "mxu_1200_pending: patched bench on the patched sources at 2/1, 15/8 and 17/8" make -s pending-ratios-rtl
  step "mxu_1200_pending: the old PENDING term and the handshake mutants fail at their periods" make -s test-pending-mutants
  step "mxu_1200_pending: proofs of the equivalent drawn mutants, and their bad inputs" make -s -j 3 pending-proofs test-pending-proofs
}

# the tile through placement; each step stops on an unconstrained endpoint, a name that matches nothing, an illegal
# macro or an unconnected supply
tile() {
  step "mxu_tile_1200: layout through placement" make -s tile-place
  step "mxu_tile_1200: placed netlist equals the sources" make -s tile-equiv
  step "mxu_tile_1200: synthesis puts in no clock gates, and a netlist with one fails" make -s check-clock-gates test-check-clock-gates
  step "mxu_tile_1200: early sign-off" signoff run signoff/mxu_tile_1200.toml --early build/mxu_tile_1200/5_place.def
}

# the top on the grade tile's views, which need none of the tile's steps above
top() {
  step "mxu_1200: layout through placement" make -s top-place
  step "mxu_1200: scan reorder keeps each flop's logic loads, and fails on its bad copies" make -s test-scan-reorder
  step "mxu_1200: early sign-off" signoff run signoff/mxu_1200.toml --early build/mxu_1200/5_place.def
}

# the bench at 888.89 and 784.31 ps (15/8 and 17/8 of the fabric clock) on the sources and the synthesized
# netlists, where the grade's own period walks the crossings through almost no phases, the status latency
# summary on its good and bad input, and the handshake mutants on the sources at all three periods
ratios() {
  step "crossing ratios: bench on the sources and netlists at 15/8 and 17/8" make -s crossing-ratios
  step "crossing ratios: status latency summary passes a clean run and fails one without figures" make -s test-status-latency
  step "crossing ratios: handshake mutants fail at their periods" make -s test-crossing-ratios
}

# floorplan targets of both routed levels, and the bad inputs that must fail them
floorplan() {
  step "floorplan check" make -s check-floorplan
  step "floorplan check fails on its bad inputs" make -s test-check-floorplan
}

# the patched sources come first, since both the change's bench and its ratio runs read them
step "mxu_1200_pending: patched sources" make -s metal-source
bench mxu_1200 &
pending &

# release 1.1's tile, whose pins both levels take, is built once before the two levels start, since each
# would otherwise build it in the same folder
step "release 1.1: tile, whose pins both levels take" make -s build/release-1.1/mxu_tile/final.def
tile &
tile_lane=$!
top &
top_lane=$!
wait "$tile_lane" "$top_lane"

# the ratio runs read both levels' synthesized netlists, and the floorplan check routes both levels
ratios &
floorplan &
wait

passed=$(grep -c '^PASS$' "$logs/verdicts.txt")
failed=$(grep -c '^FAIL$' "$logs/verdicts.txt")
echo "tests/run.sh took $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
