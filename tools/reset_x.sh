#!/usr/bin/env bash
# usage: tools/reset_x.sh rtl|netlist [--expect-fail] [+seed=N] [+break=short_reset|x_valid]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
build=${RESET_X_BUILD:-build/checks/reset_x}
slice_netlist=${SLICE_NETLIST:-build/flow/bisf_slice/synth.v}
top_netlist=${TOP_NETLIST:-build/flow/bisf_top/synth.v}
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell

usage="usage: tools/reset_x.sh rtl|netlist [--expect-fail] [+seed=N] [+break=short_reset|x_valid]"
view=${1:-}
case "$view" in
  rtl|netlist) shift ;;
  *) echo "$usage"; exit 2 ;;
esac
expect_fail=0
plusargs=()
seed=()
for arg in "$@"; do
  case "$arg" in
    --expect-fail) expect_fail=1 ;;
    +seed=*) plusargs+=("$arg"); seed=(--seed "${arg#+seed=}") ;;
    +*) plusargs+=("$arg") ;;
    *) echo "FAIL reset-x: unknown argument $arg"; exit 2 ;;
  esac
done
name="reset-x $view ${plusargs[*]}"
name=${name% }
tag=$(echo "$view ${plusargs[*]}" | tr -c 'A-Za-z0-9_=\n' '_' | tr -s '_')
tag=${tag%_}

fail() {
  echo "FAIL $name: $1"
  exit 1
}

mkdir -p "$build/$view" || fail "cannot make $build/$view"
files=$build/$view/files.f
log=$build/$view/$tag.log

# the design's sources, the SRAM models, and the kit's models read in place
case "$view" in
  rtl)
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/bisf_top.json > "$files" \
      || fail "cannot read the file list of designs/bisf_top.json"
    echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$files"
    ;;
  netlist)
    for netlist in "$slice_netlist" "$top_netlist"; do
      [ -s "$netlist" ] || fail "netlist $netlist missing"
    done
    # the kit models its RVT cells only; the LVT and SLVT cells have the same functions
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$slice_netlist" > "$build/netlist/bisf_slice.v" || fail "cannot copy $slice_netlist"
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$top_netlist" > "$build/netlist/bisf_top.v" || fail "cannot copy $top_netlist"
    printf '%s\n' "$build/netlist/bisf_top.v" "$build/netlist/bisf_slice.v" "$cells"/asap7sc7p5t_*.v "$cells/empty.v" > "$files"
    ;;
esac
printf '%s\n' tb/sram/fakeram_256x64.sv tb/sram/fakeram7_64x256.sv tb/sram/fakeram_32x46.sv tests/reset_x/reset_x_tb.sv >> "$files"
while read -r file; do
  [ -f "$file" ] || fail "source $file missing"
done < "$files"

# four-state, zero delay, every register and memory starting unknown
timeout 120 poppy sim -nospecify -f "$files" --top reset_x_tb --timescale 1ns/1ps \
  --threads 4 --build-threads 4 "${seed[@]}" "${plusargs[@]}" > "$log" 2>&1
status=$?
grep -E '^(checked|credits|data outputs|cycle )' "$log"

verdict=$(grep -oE 'RESET X (PASS|FAIL).*' "$log" | tail -n 1)
if [ $status -eq 124 ]; then
  fail "time-out, see $log"
elif [ $expect_fail -eq 1 ]; then
  if [ $status -ne 0 ] && echo "$verdict" | grep -qE 'RESET X FAIL: [1-9][0-9]* cycles with an unknown control output'; then
    echo "PASS $name: the check failed as it must"
    exit 0
  fi
  fail "the check did not catch the bad input (exit $status), see $log"
elif [ $status -eq 0 ] && [ "$verdict" = "RESET X PASS" ]; then
  echo "PASS $name"
  exit 0
else
  fail "${verdict:-no verdict} (exit $status), see $log"
fi
