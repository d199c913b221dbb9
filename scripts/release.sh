#!/usr/bin/env bash
# Whole sign-off of both revisions from the committed files (make signoff)
#
# Every level to GDS, the ECO revision's slice and top from those layouts, the
# sign-off command at each level of both revisions, and the project's own
# checks on each revision. Builds run side by side as soon as their inputs
# exist, each level's layout in a make call of its own at the pinned layout
# threads; the whole sign-off runs go one at a time, in an order in which each
# top run finds its partitions' reports, with --record. The own checks run
# beside them.
set -u
cd "$(dirname "$0")/.."

LOGS=build/release
mkdir -p "$LOGS"
rm -f "$LOGS"/*.status "$LOGS"/*.start "$LOGS"/*.log

STEPS_TAG=release
. scripts/steps.sh

# Cores of a whole run while layouts build beside it (4 threads each); the
# runs after the last layout take every core
BESIDE_JOBS=${RELEASE_BESIDE_JOBS:-11}

# One whole run; only a last line of SIGNOFF PASS passes the step
whole_run() {
  local config=$1
  shift
  signoff run "signoff/$config.toml" --record "$@" --out "build/signoff/$config" | tee "$LOGS/$config.verdict"
  tail -n 1 "$LOGS/$config.verdict" | grep -q "^SIGNOFF PASS "
}

# Builds: synthesis to placement and then to the abstract per partition, the
# top's synthesis at once and its layout once both partitions' views exist
for level in rdm_slice rdm_front; do
  step place_$level -- make synth-$level place-$level
  step layout_$level place_$level -- make -o place-$level abstract-$level
done
step synth_rdm_top -- make synth-rdm_top
step layout_rdm_top synth_rdm_top layout_rdm_slice layout_rdm_front -- make final-rdm_top

# ECO revision: the slice on the routed base slice, then the top on the routed
# base top and the changed slice's views
step eco_rdm_slice layout_rdm_slice -- make eco-layout-rdm_slice eco-abstract-rdm_slice
step eco_rdm_top eco_rdm_slice layout_rdm_top -- make eco-layout-rdm_top

# Whole sign-off runs, one at a time
step signoff_rdm_slice layout_rdm_slice -- whole_run rdm_slice -j "$BESIDE_JOBS"
step signoff_rdm_front signoff_rdm_slice layout_rdm_front -- whole_run rdm_front -j "$BESIDE_JOBS"
step signoff_rdm_slice.eco signoff_rdm_front eco_rdm_slice -- whole_run rdm_slice.eco -j "$BESIDE_JOBS"
step signoff_rdm_top signoff_rdm_slice.eco layout_rdm_top eco_rdm_top -- whole_run rdm_top
step signoff_rdm_top.eco signoff_rdm_top eco_rdm_top -- whole_run rdm_top.eco

# Own checks of each revision, one revision at a time, beside the runs
OWN="flow-gate flat-timing scan-sim xprop xprop-netlist targets hold-cells SCAN_STAGE=final"
step checks_base layout_rdm_top eco_rdm_top -- make -k $OWN
step checks_eco checks_base eco_rdm_top -- make -k $OWN REVISION=eco

wait

steps_report
