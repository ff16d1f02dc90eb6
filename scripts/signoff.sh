#!/usr/bin/env bash
# ------------------------------------------------------------
# signoff.sh   rebuild both levels and run every sign-off check
# ------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=build
LOGS=$BUILD/release
mkdir -p "$LOGS"
JOBS=${SIGNOFF_JOBS:-8}

passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL  %-24s %5d s\n' "$name" $((SECONDS - start))
  fi
  grep -E '^SIGNOFF|passed, [0-9]+ failed|^eco: (nothing repaired|after)|^views check:' "$LOGS/$name.log" | \
    tail -1 | sed 's/^/      /'
}

# ------------------------------------------------------------
# Partition, then top
# ------------------------------------------------------------
# The ECO stage runs on each routed level, and its output is signed off.
step build-rdc_pair       make synth-pair route-pair picture-pair-final
step eco-rdc_pair         make eco-pair gds-pair views-pair
step signoff-rdc_pair     signoff run signoff/rdc_pair.toml -j "$JOBS"
step build-holbeach_rdc   make synth-top route-top picture-top-final
step eco-holbeach_rdc     make eco-top gds-top views-top
step signoff-holbeach_rdc signoff run signoff/holbeach_rdc.toml -j "$JOBS"

# ------------------------------------------------------------
# The project's own checks
# ------------------------------------------------------------
step scan-shift           make scan-shift-pair scan-shift-top
step xreset               make xreset
step floorplan            make check-floorplan
step own-checks           make own-checks

# The two levels run side by side, each deck on two threads, and the top
# alone takes near ten minutes; no time limit is set.
step antenna              make -j 2 antenna ANTENNA_THREADS=2

# ------------------------------------------------------------
# Hand-off views and their check
# ------------------------------------------------------------
step handoff              make handoff
step views                make check-views

echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
