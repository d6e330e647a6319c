#!/usr/bin/env bash
# ----------------------------------------------------------------------
# synth.sh
# Cell, flop and timing estimate of the search core
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out_dir=$root/build/search/synth
mkdir -p "$out_dir"
export ROOT=$root OUT_DIR=$out_dir TMPDIR=/tmp

yosys -q -l "$out_dir/synth.log" -c "$root/tests/search/synth_search.tcl"
grep -E "Chip area| cells$|DFF|ICG" "$out_dir/synth_stat.rpt"

# Unplaced timing, with the mapping buffers as they are
sta -no_init -exit "$root/tests/search/sta_search.tcl" > "$out_dir/sta.log" 2>&1
cat "$out_dir/timing_summary.rpt"

# Placed timing per pipeline stage; REPAIR_TIMING=1 adds a timing repair
openroad -no_init -exit "$root/tests/search/place_search.tcl" > "$out_dir/place.log" 2>&1
cat "$out_dir/placed_stages.rpt"
if [[ -n "${REPAIR_TIMING:-}" ]]; then
  cat "$out_dir/repaired_stages.rpt"
fi
