#!/usr/bin/env bash
# usage: tests/unit/run.sh [bench ...] [+plusarg ...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD_DIR:-$root/build/unit}
jobs=${UNIT_JOBS:-4}

benches=()
plusargs=()
for arg in "$@"; do
  case "$arg" in
    +*) plusargs+=("$arg") ;;
    *) benches+=("$arg") ;;
  esac
done
if [ ${#benches[@]} -eq 0 ]; then
  benches=(secded alloc_tree collar ring_node)
fi

sources() {
  case "$1" in
    secded)
      echo rtl/slice/bisf_secded_encode.sv rtl/slice/bisf_secded_check.sv rtl/slice/bisf_secded_correct.sv ;;
    alloc_tree)
      echo rtl/slice/bisf_alloc_tree.sv ;;
    collar)
      echo rtl/slice/bisf_bist_collar.sv rtl/slice/bisf_sram_way.sv rtl/slice/bisf_sram_payload.sv \
        rtl/slice/bisf_sram_tracker.sv tb/sram/fakeram_256x64.sv tb/sram/fakeram7_64x256.sv tb/sram/fakeram_32x46.sv ;;
    ring_node)
      echo rtl/common/bisf_sync.sv rtl/common/bisf_ring_node.sv ;;
    *)
      return 1 ;;
  esac
}

passed=0
failed=0
for bench in "${benches[@]}"; do
  dir=$build/$bench
  mkdir -p "$dir"
  if ! files=$(sources "$bench"); then
    echo "FAIL $bench (unknown bench)"
    failed=$((failed + 1))
    continue
  fi
  # shellcheck disable=SC2086
  if ! (cd "$root" && verilator --binary --timing -j "$jobs" -Wno-fatal \
        --top-module "${bench}_tb" -Mdir "$dir/obj" -o sim \
        "tests/unit/${bench}_tb.sv" $files) > "$dir/build.log" 2>&1; then
    echo "FAIL $bench (build, see $dir/build.log)"
    failed=$((failed + 1))
    continue
  fi
  (cd "$root" && timeout 120 "$dir/obj/sim" "${plusargs[@]}") > "$dir/run.log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$dir/run.log" | grep -v '^$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$dir/run.log"; then
    echo "PASS $bench"
    passed=$((passed + 1))
  else
    echo "FAIL $bench (exit $status, see $dir/run.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
