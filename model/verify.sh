#!/bin/sh
# usage: verify.sh -n NAME [-s SED_EXPRESSION]... [-x EXPECTED_TEXT] MODEL BUILD_DIR
set -eu

name=
expected=
edits=0
while getopts n:s:x: option; do
  case $option in
    n) name=$OPTARG ;;
    s) edits=$((edits + 1)); eval "edit_$edits=\$OPTARG" ;;
    x) expected=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
model=$1
build=$2
limit=${TIMEOUT:-300}
rumur=${RUMUR:-rumur}
cc=${CC:-cc}
[ -n "$name" ] || { echo "verify.sh: -n NAME is required"; exit 2; }
mkdir -p "$build"

# edited copy, every edit must take effect
source=$build/$name.m
cp "$model" "$source"
i=1
while [ "$i" -le "$edits" ]; do
  eval "edit=\$edit_$i"
  sed "$edit" "$source" > "$source.next"
  if cmp -s "$source" "$source.next"; then
    echo "FAIL $name: edit '$edit' changes nothing in $model"
    exit 1
  fi
  mv "$source.next" "$source"
  i=$((i + 1))
done

"$rumur" --quiet --deadlock-detection stuck --threads 4 --colour off \
  --output "$build/$name.c" "$source"
"$cc" -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | sed 's/^[[:space:]]*//' || true)

if [ "$status" -eq 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi

# a faulty copy must stop on its own counterexample
if [ -n "$expected" ]; then
  found=$(grep -E -o "$expected" "$build/$name.log" | head -n 1 || true)
  if [ "$status" -ne 0 ] && [ -n "$found" ]; then
    echo "PASS $name: counterexample, $found ($seconds s wall)"
    exit 0
  fi
  echo "FAIL $name: expected \"$expected\", exit status $status, see $build/$name.log"
  exit 1
fi

if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
  echo "PASS $name: $explored ($seconds s wall)"
  exit 0
fi
echo "FAIL $name: exit status $status, see $build/$name.log"
exit 1
