#!/bin/bash
# ============================================================================
# signoff_run.sh : both levels to GDS, sign-off and own scripts
# ============================================================================

# Flow stages are reused where their inputs kept their content, so a run
# that stopped resumes at the stage it was in. Sign-off and the own scripts
# always run again.
set -uo pipefail
cd "$(dirname "$0")/.."

SIGNOFF=${SIGNOFF:-signoff}
SLICE_JOBS=${SLICE_JOBS:-4}
TOP_JOBS=${TOP_JOBS:-6}
SCRIPT_JOBS=${SCRIPT_JOBS:-4}
# After a change that moves the top's main figures (sign-off's record
# check against runs/signoff.csv), TOP_RECORD=1 runs the top's sign-off
# with --record, which renews them; the file is then committed.
TOP_RECORD=${TOP_RECORD:-0}
TOP_ARGS=()
[[ $TOP_RECORD == 1 ]] && TOP_ARGS=(--record)
OUT=build/signoff_run
mkdir -p "$OUT"
: > "$OUT/times.txt"
: > "$OUT/results.txt"

# ---------------------------------------------------------------- steps
# Each step logs to OUT/NAME.log and records its wall time and status
step() {
  local name=$1
  shift
  local start=$SECONDS begun
  begun=$(date -u +%Y-%m-%dT%H:%M:%SZ)
  echo "$(date -u +%H:%M:%S) start  $name"
  "$@" > "$OUT/$name.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  printf "%-26s %6d s  %-10s started %s\n" "$name" "$seconds" \
    "$([ $status -eq 0 ] && echo pass || echo "FAIL($status)")" "$begun" >> "$OUT/times.txt"
  echo "$(date -u +%H:%M:%S) end    $name, $seconds s, status $status"
  return $status
}

verdict() {
  local log=$OUT/signoff_$1.log
  local line
  line=$(grep -E "^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)" "$log" 2>/dev/null | tail -1)
  echo "${line:-no verdict}"
}

# Own scripts, SCRIPT_JOBS chains at a time and the longest first; a
# chain's scripts run in order, because the later ones read the results of
# the first. On T19's layout the flat-timing chain took about 45 minutes,
# the IR split's 45 and each nine-chain scan shift about 30.
CHAINS=(flat-timing,view-timing,view-timing-fault,flat-timing-fault ir-split,ir-split-fault
        check-scan-top check-scan-top-fault check-scan,check-clamps,check-four-state,check-four-state-slice
        targets-report,targets-fault,cell-kinds,check-upf,check-upf-fault)
SCRIPTS=($(echo "${CHAINS[@]}" | tr ',' ' '))

chain() {
  local target
  for target in ${1//,/ }; do
    step "script_$target" make --no-print-directory "$target"
  done
}

run_scripts() {
  local running=0 links
  for links in "$@"; do
    chain "$links" &
    running=$((running + 1))
    if ((running >= SCRIPT_JOBS)); then
      wait -n
      running=$((running - 1))
    fi
  done
  wait
}

# ---------------------------------------------------------------- slice
# The views' source is chosen when make reads its rules, so the views are
# made in a second make, once the routed slice exists.
step slice_flow bash -c "make -C flow slice-eco && make -C flow slice-views" ||
  { echo "make signoff: the slice flow failed"; exit 1; }

# ---------------------------------------------------------------- top beside slice sign-off
step top_flow make -C flow top-eco top-views &
top_flow=$!
step signoff_rns_slice $SIGNOFF run signoff/rns_slice.toml -j "$SLICE_JOBS" --out build/signoff/rns_slice &
slice_signoff=$!
wait $slice_signoff
wait $top_flow || { echo "make signoff: the top flow failed"; exit 1; }

# ---------------------------------------------------------------- top sign-off beside own scripts
step signoff_rns_top $SIGNOFF run signoff/rns_top.toml -j "$TOP_JOBS" "${TOP_ARGS[@]}" --out build/signoff/rns_top &
top_signoff=$!
run_scripts "${CHAINS[@]}"
wait $top_signoff

# ---------------------------------------------------------------- summary
failed=0
{
  echo "MAKE SIGNOFF SUMMARY (commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- . ':!build' ':!runs/signoff.csv' || echo ', with local changes')$([[ $TOP_RECORD == 1 ]] && echo ', top recorded'))"
  echo
  for level in rns_slice rns_top; do
    line=$(verdict "$level")
    printf "%-26s %s\n" "$level" "$line"
    [[ $line == "SIGNOFF PASS"* ]] || failed=1
  done
  for target in "${SCRIPTS[@]}"; do
    status=$(awk -v name="script_$target" '$1 == name {print $4}' "$OUT/times.txt")
    printf "%-26s %s\n" "$target" "${status:-not run}"
    [[ $status == pass ]] || failed=1
  done
  echo
  echo "Wall time by step:"
  cat "$OUT/times.txt"
  echo
  echo "MAKE SIGNOFF $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
} | tee "$OUT/summary.txt"
exit $failed
