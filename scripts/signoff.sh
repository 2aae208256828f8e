#!/usr/bin/env bash
# Builds every stage to GDS and the hand-off views, runs sign-off and the
# project's own checks, and prints one line per step and a total.
set -u
cd "$(dirname "$0")/.."
STEP_LOGS=build/signoff_steps
source scripts/steps.sh
start=$(date +%s)
final_db=build/flow/base/6_final.odb

# LAYOUT
step gds make --no-print-directory gds NUM_CORES=8

# SIGN-OFF, VIEWS AND OWN CHECKS
# Once the GDS stands, sign-off, the views and the own checks need nothing of
# one another but the clock report's verdict, which goes with the views, so
# they run in three lanes of at most 8 threads each. On the way to the final
# database each make call would rewrite the flow's content stamps, and calls
# at once could race on them, so -o makes the checks take the database, the
# GDS and the pin order as they are; the views' own make call, the first in
# its lane, still reads every stamp.
as_built="-o $final_db -o build/flow/results/asap7/srb/base/6_final.gds -o build/flow/base/srb_pin_order.txt"

# A step that reads the layout fails at once, saying why, when the gds step
# failed, rather than on the first missing file. The sign-off run goes on
# regardless, and reports each layout check that finds nothing as failed.
after_gds() {
  if [ "$(cut -d' ' -f1 "$STEP_LOGS/gds.result")" != PASS ]; then
    echo "not run: the gds step failed, so there is no final database or GDS"
    echo "(its log: $STEP_LOGS/gds.log)"
    return 1
  fi
  "$@"
}

# The release run records its figures in runs/signoff.csv, which is then
# committed; later whole runs compare their figures with it.
step signoff signoff run signoff/srb.toml -j 8 --record &
(
  step handoff after_gds make --no-print-directory handoff NUM_CORES=8
  step open_views after_gds make --no-print-directory open_views
  step clock_report after_gds make --no-print-directory clock_verdict
) &
(
  step floorplan_rules after_gds make --no-print-directory check_floorplan $as_built CHECK_DB=$final_db
  step scan_flush after_gds make --no-print-directory scan_flush $as_built SCAN_DB=$final_db
  step xcheck make --no-print-directory xcheck
) &
wait
echo "elapsed $(( $(date +%s) - start )) s"
summary signoff gds signoff handoff open_views clock_report floorplan_rules scan_flush xcheck
