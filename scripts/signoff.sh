#!/usr/bin/env bash
# ------------------------------------------------------------
# signoff.sh   rebuild both levels and run every sign-off check
# ------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# GRADE chooses the grade: empty for the 136 MHz grade, s160 for the
# 160 MHz grade, lp for the low-power grade. SIGNOFF_FLAGS is handed to
# each sign-off run, such as --release or --record.
# The sign-off command's equivalence proofs stall where TERM is unset or
# dumb and TMPDIR is unset or long, and the partition's rtl check then
# fails (run 35), so both are set here as in CI.
export TERM=xterm
export TMPDIR=/tmp

BUILD=build
GRADE=${GRADE:-}
export GRADE
LOGS=$BUILD/${GRADE:+$GRADE/}release
mkdir -p "$LOGS"
JOBS=${SIGNOFF_JOBS:-8}
FLAGS=${SIGNOFF_FLAGS:-}

passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-26s %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    printf 'FAIL  %-26s %5d s\n' "$name" $((SECONDS - start))
  fi
  grep -E '^SIGNOFF|passed, [0-9]+ failed|^eco: (nothing repaired|after)|^capture eco: [0-9]+ delay|^views check:|^check-flat-capture-bad:' "$LOGS/$name.log" | \
    tail -1 | sed 's/^/      /'
}

# ------------------------------------------------------------
# Partition, then top
# ------------------------------------------------------------
if [ "$GRADE" = lp ]; then
  # The low-power grade: its own RTL, the base layers with spare cells,
  # and each level's last repair stage timing every mode at both corners.
  step build-rdc_pair            make synth-pair route-pair picture-pair-final
  step eco-rdc_pair              make eco-pair gds-pair views-pair
  step signoff-rdc_pair_lp       signoff run signoff/rdc_pair_lp.toml -j "$JOBS" $FLAGS
  step build-holbeach_rdc        make synth-top route-top picture-top-final
  step eco-holbeach_rdc          make eco-top gds-top views-top
  step signoff-holbeach_rdc_lp   signoff run signoff/holbeach_rdc_lp.toml -j "$JOBS" $FLAGS

  # The project's own checks
  step scan-shift           make scan-shift-pair scan-shift-top
  step xreset               make xreset
  step floorplan            make check-floorplan check-floorplan-spares-bad
  step own-checks           make own-checks
  step antenna              make -j 2 antenna ANTENNA_THREADS=2
elif [ "$GRADE" = s160 ]; then
  # The 160 MHz grade: the base layers with spare cells, each level's
  # last repair stage timing every mode at both corners, then STATUS[3]
  # as a metal-only change of the partition on the base's spare cells.
  step build-rdc_pair            make synth-pair route-pair picture-pair-final
  step eco-rdc_pair              make eco-pair gds-pair views-pair
  step signoff-rdc_pair_s160     signoff run signoff/rdc_pair_s160.toml -j "$JOBS" $FLAGS
  step build-holbeach_rdc        make synth-top route-top picture-top-final
  step eco-holbeach_rdc          make eco-top gds-top views-top
  step signoff-holbeach_rdc_s160 signoff run signoff/holbeach_rdc_s160.toml -j "$JOBS" $FLAGS

  step status-rdc_pair           make status-source status-synth-pair status-pair status-views-pair
  step signoff-rdc_pair_s160_status signoff run signoff/rdc_pair_s160_status.toml -j "$JOBS" $FLAGS
  step status-holbeach_rdc       make status-gds-top status-views-top
  step signoff-holbeach_rdc_s160_status signoff run signoff/holbeach_rdc_s160_status.toml -j "$JOBS" $FLAGS

  # The project's own checks on the base, then on the change
  step scan-shift           make scan-shift-pair scan-shift-top
  step xreset               make xreset
  step floorplan            make check-floorplan check-floorplan-spares-bad
  step own-checks           make own-checks
  step antenna              make -j 2 antenna ANTENNA_THREADS=2
  step status-bad           make status-eco-bad
  step status-scan-shift    make scan-shift-pair scan-shift-top CHANGE=status
  step status-own-checks    make own-checks CHANGE=status
else
  # Release 1.0 is rebuilt as it was, with its ECO stage on each routed
  # level. Release 1.1's capture ECO then runs on each level's released
  # database, and its output is signed off with the ECO configuration.
  step build-rdc_pair         make synth-pair route-pair picture-pair-final
  step eco-rdc_pair           make eco-pair gds-pair views-pair
  step capture-rdc_pair       make capture-pair
  step signoff-rdc_pair_eco   signoff run signoff/rdc_pair_eco.toml -j "$JOBS" $FLAGS
  step build-holbeach_rdc     make synth-top route-top picture-top-final
  step eco-holbeach_rdc       make eco-top gds-top views-top
  step capture-holbeach_rdc   make capture-top
  step signoff-holbeach_rdc_eco signoff run signoff/holbeach_rdc_eco.toml -j "$JOBS" $FLAGS

  # ------------------------------------------------------------
  # The project's own checks
  # ------------------------------------------------------------
  step scan-shift           make scan-shift-pair scan-shift-top
  step xreset               make xreset
  step floorplan            make check-floorplan
  step own-checks           make own-checks

  # The capture check must fail on release 1.0's layouts, extracted here
  step capture-bad          make check-flat-capture-bad FLAT_EXTRACT=1

  # The two levels run side by side, each deck on two threads, and the top
  # alone takes near ten minutes; no time limit is set.
  step antenna              make -j 2 antenna ANTENNA_THREADS=2
fi

# ------------------------------------------------------------
# Hand-off views and their check
# ------------------------------------------------------------
step handoff              make handoff
step views                make check-views

echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
