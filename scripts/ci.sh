#!/usr/bin/env bash
# Checks run on every landing
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status

# Run one named step in the background, keeping its log and exit status
step() {
  local name=$1
  shift
  echo "ci: start $name"
  ( "$@" >"$LOGS/$name.log" 2>&1; echo $? >"$LOGS/$name.status" ) &
}

# Wait for named steps and report each
finish() {
  for name in "$@"; do
    while [ ! -f "$LOGS/$name.status" ]; do
      sleep 5
    done
    if [ "$(cat "$LOGS/$name.status")" = 0 ]; then
      echo "ci: PASS $name"
    else
      echo "ci: FAIL $name (last lines of $LOGS/$name.log)"
      tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
    fi
  done
}

# Sign-off verdict of one quick run: exit 0 for PASS, OPEN or PARTIAL
signoff_quick() {
  local level=$1 groups=$2
  signoff run "signoff/$level.toml" --only "$groups" --out "build/signoff/$level.ci"
}

# Flow of one partition: synthesis, placement, checks, equivalence
flow_partition() {
  local level=$1
  make synth-$level place-$level \
    && make check-floorplan-$level \
    && make signoff-early-$level \
    && make eqcheck-$level
}

# Flow of the top, once the partitions' views exist
flow_top() {
  make synth-rdm_top \
    && make abstract-rdm_front abstract-rdm_slice \
    && make place-rdm_top \
    && make check-floorplan-rdm_top \
    && make signoff-early-rdm_top \
    && make eqcheck-rdm_top
}

step lock signoff lock
step bench_top signoff_quick rdm_top lock,design,bench,mutants
step flow_rdm_slice flow_partition rdm_slice
step flow_rdm_front flow_partition rdm_front
finish lock bench_top flow_rdm_slice flow_rdm_front

step bench_front signoff_quick rdm_front lock,design,bench,mutants
step bench_slice signoff_quick rdm_slice lock,design,bench,mutants
step flow_rdm_top flow_top
step floorplan_bad make check-floorplan-bad
step xprop make xprop xprop-bad
finish bench_front bench_slice flow_rdm_top floorplan_bad xprop

step scan_sim make scan-sim scan-sim-bad
step targets make targets targets-bad
finish scan_sim targets

passed=$(grep -lx 0 "$LOGS"/*.status | wc -l)
total=$(ls "$LOGS"/*.status | wc -l)
failed=$((total - passed))
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
