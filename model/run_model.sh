#!/bin/bash
# Run one protocol model configuration

set -u

if [ $# -lt 3 ]; then
  echo "usage: run_model.sh NAME MODEL pass|EXPECTED-ERROR [CONSTANT=VALUE ...]"
  exit 1
fi

name=$1
model=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}

if ! command -v rumur > /dev/null; then
  echo "$name: rumur is not installed (apt-get install rumur)"
  exit 1
fi
mkdir -p "$build"

# Set the constants of this configuration
cp "model/$model.m" "$build/$name.m"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $constant:\) .*;/\1 $value;/" "$build/$name.m"
  if ! grep -q "^  $constant: $value;" "$build/$name.m"; then
    echo "$name: no constant $constant in model/$model.m"
    exit 1
  fi
done

# Generate and compile the verifier
echo "$name: generating the verifier ($model${*:+, $*})"
rumur --threads "$threads" --pack-state off --deadlock-detection stuck \
  --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 || {
  cat "$build/$name.rumur.log"
  exit 1
}
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

# Run it against the time limit
echo "$name: checking"
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
summary=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log")

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, ran past $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    echo "$name: FAIL after $seconds s, see $build/$name.log"
    grep -m 1 -A 2 "error trace for\|violated\|not hit" "$build/$name.log"
    exit 1
  fi
  grep "cover" "$build/$name.log"
  echo "$name: pass, $summary, $seconds s"
  exit 0
fi

if [ "$status" -eq 0 ] || ! grep -q "$expect" "$build/$name.log"; then
  echo "$name: FAIL, expected \"$expect\" (exit $status), see $build/$name.log"
  exit 1
fi
echo "$name: fails as intended with \"$expect\", $summary, $seconds s"
