#!/usr/bin/env bash
# Checks run on every landing
set -u
cd "$(dirname "$0")/.."

LOGS=build/ci
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status "$LOGS"/*.start

# Cores of each quick sign-off run, beside the layouts at their own 4 threads
SIGNOFF_JOBS=3

STEPS_TAG=ci
. scripts/steps.sh

# Sign-off verdict of one quick run: exit 0 for PASS, OPEN or PARTIAL
signoff_quick() {
  local level=$1 groups=$2
  signoff run "signoff/$level.toml" --only "$groups" -j "$SIGNOFF_JOBS" --out "build/signoff/$level.ci"
}

# Run one of the project's own checks; a miss passes only while tb/pending lists its key
own_check() {
  local key=$1
  shift
  if make "$@"; then
    return 0
  fi
  if grep -q "^$key " tb/pending; then
    echo "ci: $key fails and is listed in tb/pending: $(grep "^$key " tb/pending)"
    return 0
  fi
  echo "ci: $key fails and tb/pending does not list it"
  return 1
}

# Check one level: the floorplan check and --early (on the given cores) on the
# placed design beside the later stages, which leave its files alone
# (-o place-LEVEL), then equivalence of the routed netlist
level_checks() {
  local level=$1 early_jobs=$2
  step floorplan_$level place_$level -- make check-floorplan-$level
  step early_$level place_$level -- make signoff-early-$level SIGNOFF_JOBS=$early_jobs
  step equivalence_$level layout_$level -- \
    make equivalence-$level EQ_NETLIST=build/$level/pnr/final.v EQ_STAGE=final
}

# Quick sign-off runs and the checks that need no layout
step lock -- signoff lock
for level in rdm_top rdm_front rdm_slice; do
  step bench_${level#rdm_} -- signoff_quick $level lock,design,bench,mutants,coverage
done
step floorplan_bad -- make check-floorplan-bad
step xprop -- make xprop xprop-bad

# Partitions: synthesis to placement, then the later stages to GDS and the
# abstract in the same level's own make call, so that the top starts from them
for level in rdm_slice rdm_front; do
  step place_$level -- make synth-$level place-$level
  step layout_$level place_$level -- make -o place-$level abstract-$level
  level_checks $level 2
done

# Top: synthesis at once, layout as soon as both partitions' views exist
step synth_rdm_top -- make synth-rdm_top
step place_rdm_top synth_rdm_top layout_rdm_slice layout_rdm_front -- make place-rdm_top
step layout_rdm_top place_rdm_top -- make -o place-rdm_top final-rdm_top
level_checks rdm_top 4

# ECO revision: the slice on the routed base slice (the ECO top's synthesis with it),
# then the top on the routed base top and the changed slice
step eco_rdm_slice layout_rdm_slice -- make eco-synth eco-equivalence-rdm_slice eco-abstract-rdm_slice
step eco_rdm_top eco_rdm_slice layout_rdm_top -- make eco-equivalence-rdm_top

# Flow gate and scan shift of each level as soon as its final database exists
step gate_rdm_slice layout_rdm_slice -- make -k flow-gate-rdm_slice flow-gate-bad
step gate_rdm_front layout_rdm_front -- make flow-gate-rdm_front
step gate_rdm_top layout_rdm_top -- make flow-gate-rdm_top
step scan_rdm_slice layout_rdm_slice -- make scan-sim-rdm_slice scan-sim-bad SCAN_STAGE=final
step scan_rdm_front layout_rdm_front -- make scan-sim-rdm_front SCAN_STAGE=final
step scan_rdm_top layout_rdm_top scan_rdm_slice scan_rdm_front -- \
  make -o scan-netlist-rdm_slice -o scan-netlist-rdm_front scan-sim-rdm_top SCAN_STAGE=final

# Flat timing on the gate's netlists and parasitics, which it reads as the gate
# left them (-o) rather than writing them again; the targets then read flat
# timing's clock tables and the scan chains
GATE_DONE="-o gate-sessions-rdm_slice -o gate-sessions-rdm_front -o gate-sessions-rdm_top"
step flat_timing gate_rdm_slice gate_rdm_front gate_rdm_top -- own_check flat_timing $GATE_DONE flat-timing
step targets flat_timing scan_rdm_top -- own_check targets targets
step checks_bad flat_timing scan_rdm_top -- make -k $GATE_DONE flat-timing-bad targets-bad
step hold_cells layout_rdm_slice layout_rdm_front layout_rdm_top -- own_check hold-cells hold-cells hold-cells-bad

wait

steps_report
