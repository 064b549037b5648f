#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# slice through global placement and its placed views, then the top's synthesis on them, in the background
(make slice-abstract-place NUM_CORES=8 && make top-synth NUM_CORES=8 TOP_ONLY=1) >build/ci/flow.log 2>&1 &
flow_job=$!

# sources, bench, mutants and coverage at both levels
signoff run signoff/lda_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci-top
signoff run signoff/lda_slice.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci-slice

# model
python3 -m pytest -q -p no:cacheprovider tests

# early sign-off on the placed slice and the synthesized top, and the slice's floorplan targets
if ! wait $flow_job; then
  tail -60 build/ci/flow.log
  exit 1
fi
make slice-check-floorplan NUM_CORES=8
signoff run signoff/lda_slice.toml --early build/lda_slice/results/asap7/lda_slice/base/3_place.odb -j 4 --out build/signoff/ci-slice-early
signoff run signoff/lda_top.toml --early build/lda_top/results/asap7/lda_top/base/1_2_yosys.v -j 4 --out build/signoff/ci-top-early
