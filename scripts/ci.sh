#!/bin/bash
# Landing checks of Garrya-OFE
set -euo pipefail
cd "$(dirname "$0")/.."

NUM_CORES="${NUM_CORES:-8}"
results() { echo "build/$1/results/asap7/$1/base"; }

step() {
  echo
  echo "== $*"
}

# compare the locked limits
step "signoff lock"
signoff lock

# run the bench, coverage and the mutants on the RTL
step "signoff function checks of ofe_top"
signoff run signoff/ofe_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# run the alignment bench at the smallest and the default deskew depth
step "alignment bench"
python3 scripts/align_sim.py --work build/checks/align

# place the partition
step "flow of ofe_antenna through global placement"
make place-ofe_antenna NUM_CORES="$NUM_CORES"

# hold its constraints and taps to the limits
step "signoff early check of ofe_antenna"
signoff run signoff/ofe_antenna.toml --early "$(results ofe_antenna)/3_place.odb" --out build/signoff/ci_early_antenna

# hold the placed partition to the floorplan and scan targets
step "floorplan check of ofe_antenna"
python3 scripts/check_floorplan.py ofe_antenna "$(results ofe_antenna)/3_place.odb"

# synthesize the top against the partition's views
step "synthesis of ofe_top"
make synth-ofe_top NUM_CORES="$NUM_CORES" TOP_VIEWS=placed

# hold the top's constraints to the limits
step "signoff early check of ofe_top"
signoff run signoff/ofe_top.toml --early "$(results ofe_top)/1_2_yosys.v" --out build/signoff/ci_early_top

echo
echo "CI PASS"
