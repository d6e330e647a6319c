#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Search unit test with Verilator against the reference model
# ----------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/search
mkdir -p "$build"

rtl_files=(
  "$root/rtl/common/lsd_pkg.sv"
  "$root/rtl/common/lsd_clock_gate.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_L.sv"
  "$root/rtl/engine/lsd_path_store.sv"
  "$root/rtl/engine/lsd_node_store.sv"
  "$root/rtl/engine/lsd_cand_list.sv"
  "$root/rtl/engine/lsd_expand.sv"
  "$root/rtl/engine/lsd_search.sv"
  "$root/tests/search/lsd_search_tb.sv"
)

# ----------------------------------------------------------------------
# One bench build and run per list size
# ----------------------------------------------------------------------

run_bench() {
  local list_size=$1
  local cases=$2
  local work=$build/list_$list_size
  mkdir -p "$work"
  verilator --binary --timing -j 0 -Wno-fatal -Wno-lint -Wno-style \
    --top-module lsd_search_tb -GLIST_SIZE="$list_size" \
    --Mdir "$work/obj" -o lsd_search_tb "${rtl_files[@]}" > "$work/build.log" 2>&1 \
    || { cat "$work/build.log"; return 1; }
  timeout 600 "$work/obj/lsd_search_tb" +cases="$cases"
}

status=0
for list_size in ${LIST_SIZES:-12}; do
  cases=$build/cases_$list_size.hex
  echo "== list size $list_size"
  python3 "$root/tests/search/gen_search_cases.py" --list-size "$list_size" --out "$cases"
  run_bench "$list_size" "$cases" || status=1
done

# ----------------------------------------------------------------------
# The bench must fail on one wrong expected distance
# ----------------------------------------------------------------------

echo "== corrupted case (this run must fail)"
bad_cases=$build/cases_bad.hex
python3 "$root/tests/search/gen_search_cases.py" --list-size 12 --corrupt 3 --out "$bad_cases" > /dev/null
if run_bench 12 "$bad_cases"; then
  echo "the bench passed a corrupted case"
  status=1
else
  echo "corrupted case rejected as expected"
fi

exit $status
