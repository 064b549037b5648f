#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# slice through global placement, in the background
make slice-place NUM_CORES=8 >build/ci/slice-place.log 2>&1 &
place_job=$!
make top-synth NUM_CORES=2 >build/ci/top-synth.log 2>&1 &
top_job=$!

# sources, bench and mutants at both levels
signoff run signoff/lda_top.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci-top
signoff run signoff/lda_slice.toml --only lock,design,bench,mutants -j 4 --out build/signoff/ci-slice

# model
python3 -m pytest -q -p no:cacheprovider tests

# early sign-off on the synthesized top and the placed slice
if ! wait $top_job; then
  tail -40 build/ci/top-synth.log
  exit 1
fi
signoff run signoff/lda_top.toml --early build/lda_top/results/asap7/lda_top/base/1_2_yosys.v -j 4 --out build/signoff/ci-top-early
if ! wait $place_job; then
  tail -40 build/ci/slice-place.log
  exit 1
fi
signoff run signoff/lda_slice.toml --early build/lda_slice/results/asap7/lda_slice/base/3_place.odb -j 4 --out build/signoff/ci-slice-early
make slice-check-floorplan
