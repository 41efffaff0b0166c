#!/usr/bin/env bash
# The floorplan check must fail on a turned bank, a broken chain, a chain list of no layout and a missing input.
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

# The check, run on one bad input, must exit with the given status and print the given words.
expect_failure() {
  local name=$1 wanted=$2 words=$3 what=$4
  shift 4
  $check "$@" > "$bad_dir/$name.log" 2>&1
  local status=$?
  if { [ "$wanted" = any ] && [ $status -eq 0 ]; } || { [ "$wanted" != any ] && [ $status -ne "$wanted" ]; } \
    || ! grep -q "$words" "$bad_dir/$name.log"; then
    echo "check_floorplan_bad: the check did not fail on $what (exit $status)"
    cat "$bad_dir/$name.log"
    exit 1
  fi
}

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
expect_failure rotated 1 "orientation E, not R0 or MY" "the turned bank" --placed "$bad_dir/rotated.def"

# BROKEN CHAIN
# The SI pin of one flop of chain 3 leaves its net, so the chain stops before it.
victim=$(awk -F, '$1 == 3 && $2 == 100 { print $4 }' "$pnr_dir/scan_chains.csv")
python3 - "$placed" "$bad_dir/broken_chain.def" "$victim" <<'END'
import re
import sys
source, target, victim = sys.argv[1:]
token = " ( %s SI )" % re.sub(r"([][])", r"\\\1", victim)
with open(source) as stream:
    text = stream.read()
if text.count(token) != 1:
    sys.exit("check_floorplan_bad: no single SI pin of %s in %s" % (victim, source))
with open(target, "w") as stream:
    stream.write(text.replace(token, "", 1))
END
[ $? -eq 0 ] || exit 1
expect_failure broken_chain 1 "chain 3 is broken after" "the broken chain" --placed "$bad_dir/broken_chain.def"

# CHAIN LIST OF NO LAYOUT
# Two neighbours of chain 3 swapped in the list, which then matches neither the placed nor the tree layout.
python3 checks/bad_inputs.py swap-chain-list "$pnr_dir/scan_chains.csv" "$bad_dir/swapped_chains.csv" || exit 1
expect_failure swapped_chains 1 "is the order of none of" "the swapped chain list" --chains "$bad_dir/swapped_chains.csv"

# MISSING INPUT
expect_failure missing any "cannot read" "a missing input" --placed "$bad_dir/missing.def"

echo "check_floorplan_bad: the check fails on a turned bank, a broken chain, a chain list of no layout and a missing input, as it must"
