#!/usr/bin/env bash
# ------------------------------------------------------------
# ci.sh   landing checks, one line of verdict per step
# ------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=build
LOGS=$BUILD/ci
rm -rf "$LOGS"
mkdir -p "$LOGS"

passed=0
failed=0
failures=()

# A step passes only on exit status 0; its output goes to its own log.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf 'PASS  %-28s %4d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf 'FAIL  %-28s %4d s\n' "$name" $((SECONDS - start))
    tail -25 "$LOGS/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes when its last line is a passing verdict.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.full" 2>&1
  local status=$?
  cat "$log.full"
  tail -1 "$log.full" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' && [ $status -eq 0 ]
}

# ------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants
# ------------------------------------------------------------
# The two function runs take most of the time, so they run beside the
# flow steps, each on a share of the cores, and are judged at the end.
signoff run signoff/rdc_pair_eco.toml --only lock,design,bench,coverage,mutants -j 5 \
  --out $BUILD/ci/signoff_function_rdc_pair > $LOGS/function-rdc_pair.log.full 2>&1 &
pair_job=$!
signoff run signoff/holbeach_rdc_eco.toml --only lock,design,bench,coverage,mutants -j 5 \
  --out $BUILD/ci/signoff_function_holbeach_rdc > $LOGS/function-holbeach_rdc.log.full 2>&1 &
top_job=$!

# A background run passes when it exits 0 with a passing verdict last.
judge() {
  local job=$1
  local log=$2
  wait "$job"
  local status=$?
  cat "$log.full"
  tail -1 "$log.full" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' && [ $status -eq 0 ]
}

# ------------------------------------------------------------
# Flow through global placement of the partition
# ------------------------------------------------------------
step lint                  make lint
step place-rdc_pair        make ci-place
step equiv-placed-rdc_pair make equiv-pair-placed

# ------------------------------------------------------------
# Constraints before routing
# ------------------------------------------------------------
step early-rdc_pair        signoff_step $LOGS/early-rdc_pair \
     signoff/rdc_pair_eco.toml --early $BUILD/rdc_pair/3_2_scan_stitch.def --out $BUILD/ci/signoff_early_rdc_pair
step synth-holbeach_rdc    make synth-top
step early-holbeach_rdc    signoff_step $LOGS/early-holbeach_rdc \
     signoff/holbeach_rdc_eco.toml --early $BUILD/holbeach_rdc/synth/holbeach_rdc.v --out $BUILD/ci/signoff_early_holbeach_rdc

# ------------------------------------------------------------
# The 160 MHz grade
# ------------------------------------------------------------
# Its configurations run the bench at 6.25 ns sample clocks, which the
# bench check must see applied; the partition is synthesized for the
# grade and placed through the first global placement, whose stitched
# database its early check reads.
step grade-bench-rdc_pair     signoff_step $LOGS/grade-bench-rdc_pair \
     signoff/rdc_pair_s160.toml --only lock,design,bench -j 4 --out $BUILD/ci/signoff_grade_rdc_pair
step grade-bench-holbeach_rdc signoff_step $LOGS/grade-bench-holbeach_rdc \
     signoff/holbeach_rdc_s160.toml --only lock,design,bench -j 4 --out $BUILD/ci/signoff_grade_holbeach_rdc
step grade-place-rdc_pair     make ci-place GRADE=s160
step grade-early-rdc_pair     signoff_step $LOGS/grade-early-rdc_pair \
     signoff/rdc_pair_s160.toml --early $BUILD/s160/rdc_pair/3_2_scan_stitch.def --out $BUILD/ci/signoff_grade_early_rdc_pair
step grade-spares-bad         make check-floorplan-spares-bad GRADE=s160 CHECK_STAGE=3_2_scan_stitch

# STATUS[3]: the change's patches applied to a copy, and its bench on
# the patched RTL at 6.25 ns
step status-source            make status-source GRADE=s160
step status-bench-rdc_pair    signoff_step $LOGS/status-bench-rdc_pair \
     signoff/rdc_pair_s160_status.toml --only lock,design,bench -j 4 --out $BUILD/ci/signoff_status_rdc_pair

# ------------------------------------------------------------
# The low-power grade
# ------------------------------------------------------------
# The partition's bench on the grade's own RTL, its asperity lines and
# the top's gated capture registers proved equal to the released ones
# (and each proof seen to fail on a mutant), and its layout through the
# first global placement with the design checks and the spare groups.
step lp-bench-rdc_pair        signoff_step $LOGS/lp-bench-rdc_pair \
     signoff/rdc_pair_lp.toml --only lock,design,bench -j 4 --out $BUILD/ci/signoff_lp_rdc_pair
step lp-proofs                make lp-asperity-proof lp-asperity-proof-bad lp-capture-proof lp-capture-proof-bad
step lp-place-rdc_pair        make ci-place GRADE=lp
step lp-early-rdc_pair        signoff_step $LOGS/lp-early-rdc_pair \
     signoff/rdc_pair_lp.toml --early $BUILD/lp/rdc_pair/3_2_scan_stitch.def --out $BUILD/ci/signoff_lp_early_rdc_pair
step lp-spares-bad            make check-floorplan-spares-bad GRADE=lp CHECK_STAGE=3_2_scan_stitch

# The 136 MHz grade's constraints, as the timer writes them back, equal
# release 1.2's, and the 160 MHz grade's reading of them differs.
step sdc-136               make check-sdc-136 check-sdc-136-bad

# ------------------------------------------------------------
# Documents
# ------------------------------------------------------------
step documents             make docs

step function-rdc_pair     judge $pair_job $LOGS/function-rdc_pair.log
step function-holbeach_rdc judge $top_job $LOGS/function-holbeach_rdc.log

echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
