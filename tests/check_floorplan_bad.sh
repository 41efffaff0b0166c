#!/usr/bin/env bash
# The floorplan check must fail on a bank turned by 90 degrees and on a missing input.
set -u
pnr_dir=${PNR_DIR:-build/pnr}
placed=$pnr_dir/6_place.def
bad_dir=$pnr_dir/bad_input
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
check="python3 flow/check_floorplan.py --pnr-dir $pnr_dir --platform $platform"

if [ ! -f "$placed" ]; then
  echo "check_floorplan_bad: no $placed to start from"
  exit 1
fi
mkdir -p "$bad_dir"

# BANK TURNED BY 90 DEGREES
bank=$(grep -m1 -oE '^ *- \S*bank_?0\S* fakeram7_256x256' "$placed" | awk '{print $2}')
if [ -z "$bank" ]; then
  echo "check_floorplan_bad: bank 0 not found in $placed"
  exit 1
fi
awk -v bank="$bank" '$2 == bank && $3 == "fakeram7_256x256" { sub(/\) (N|FN) /, ") E ") } { print }' \
  "$placed" > "$bad_dir/rotated.def"
if ! grep -qE "^ *- $(printf '%s' "$bank" | sed 's/[][\\.]/\\&/g') fakeram7_256x256 .*\) E " "$bad_dir/rotated.def"; then
  echo "check_floorplan_bad: could not turn $bank"
  exit 1
fi
$check --placed "$bad_dir/rotated.def" > "$bad_dir/rotated.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "orientation E, not R0 or MY" "$bad_dir/rotated.log"; then
  echo "check_floorplan_bad: the check did not fail on the turned bank (exit $status)"
  cat "$bad_dir/rotated.log"
  exit 1
fi

# MISSING INPUT
$check --placed "$bad_dir/missing.def" > "$bad_dir/missing.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "cannot read" "$bad_dir/missing.log"; then
  echo "check_floorplan_bad: the check did not fail on a missing input (exit $status)"
  cat "$bad_dir/missing.log"
  exit 1
fi

echo "check_floorplan_bad: the check fails on a turned bank and on a missing input, as it must"
