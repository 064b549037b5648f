#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 LEVEL PRODUCT_RESULTS SLICE_VIEWS OUT WORK_HOME" >&2
  exit 2
fi
level=$1
[ -f "flow/$level/config.mk" ] || { echo "handoff: no flow/$level/config.mk" >&2; exit 2; }
product=$2
views=$3
out=$4
work=$5
: "${FLOW_HOME:?FLOW_HOME is not set}"
: "${NUM_CORES:?NUM_CORES is not set}"

fail() {
  echo "handoff $level: $*" >&2
  exit 1
}

nonempty() {
  [ -s "$out/$1" ] || fail "$out/$1 is missing or empty"
}

copy() {
  cp "$1" "$out/$2"
  nonempty "$2"
}

# one openroad session on the product, which must write FILE and leave a log without an error. the sessions log
# under the flow variant handoff, away from the product's own logs
logs=$work/logs/asap7/$level/handoff
session() {
  local file=$1 task=$2 view=$3 mode=${4:-}
  local corner
  case $view in
    slow) corner=WC ;;
    typ) corner=TC ;;
    fast) corner=BC ;;
    *) fail "unknown view $view" ;;
  esac
  local log=$logs/handoff_$file.log
  rm -f "$log"
  make --no-print-directory --file="$FLOW_HOME/Makefile" DESIGN_CONFIG="flow/$level/config.mk" \
    WORK_HOME="$work" FLOW_VARIANT=handoff NUM_CORES="$NUM_CORES" \
    SLICE_LEF="$views/lda_slice.lef" SLICE_LIB="$views/lda_slice_$view.lib" SLICE_FAST_LIB="$views/lda_slice_fast.lib" \
    CORNER=$corner CORNERS= VIEW=$view \
    run RUN_SCRIPT=scripts/handoff_views.tcl RUN_LOG_NAME_STEM="handoff_$file" \
    HANDOFF_SOURCE="$product" HANDOFF_DIR="$out" HANDOFF_TASK=$task HANDOFF_MODE=$mode
  [ -s "$log" ] || fail "no log at $log"
  if grep -E '^(\[ERROR|Error)' "$log"; then
    fail "$file failed, see $log"
  fi
  nonempty "$file"
}

rm -rf "$out"
mkdir -p "$out" "$logs"

# layout and parasitics of the product
copy "$product/6_final.gds" "$level.gds"
copy "$product/6_final.spef" "$level.spef"

session "$level.v" netlist slow
session "${level}_func.sdc" sdc slow func
session "${level}_bist.sdc" sdc slow bist
session "${level}_shift.sdc" sdc slow shift

case $level in
  lda_slice)
    # the abstract that the top was built with
    copy "$views/lda_slice.lef" lda_slice.lef
    copy "$views/lda_slice_slow.lib" lda_slice_slow.lib
    copy "$views/lda_slice_typ.lib" lda_slice_typ.lib
    copy "$views/lda_slice_fast.lib" lda_slice_fast.lib
    # the registers' mean clock latency at each corner, which a parent levels the slice by
    copy "$views/lda_slice_slow.clock" lda_slice_slow.clock
    copy "$views/lda_slice_typ.clock" lda_slice_typ.clock
    copy "$views/lda_slice_fast.clock" lda_slice_fast.clock
    ;;
  lda_top)
    session lda_top.lef lef slow
    session lda_top_slow.lib view slow
    session lda_top_typ.lib view typ
    session lda_top_fast.lib view fast
    ;;
esac

echo "handoff $level: $(ls "$out" | wc -l) files in $out"
