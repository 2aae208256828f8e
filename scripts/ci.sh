#!/usr/bin/env bash
# Runs the landing checks in order and prints one line per step and a total.
set -u
cd "$(dirname "$0")/.."
STEP_LOGS=build/ci
source scripts/steps.sh

# FUNCTION
step function make --no-print-directory function

# FLOW THROUGH GLOBAL PLACEMENT
step global_place make --no-print-directory global_place NUM_CORES=8

# CONSTRAINTS, FLOORPLAN AND SCAN RULES ON THE PLACED DATABASE
step early make --no-print-directory early
step floorplan_rules make --no-print-directory check_floorplan CHECK_DB=build/flow/base/3_2_scan_stitch.odb

# SCAN SHIFT THROUGH EVERY CHAIN
step scan_flush make --no-print-directory scan_flush SCAN_DB=build/flow/base/3_2_scan_stitch.odb

# FOUR-STATE RESET CHECK
step xcheck make --no-print-directory xcheck

summary ci
