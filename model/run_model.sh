#!/usr/bin/env bash
# Run one Murphi model
set -u

if [ $# -lt 3 ]; then
  echo "usage: run_model.sh NAME SOURCE holds|fails [CONSTANT=VALUE ...]"
  exit 1
fi

name=$1
source=$2
expect=$3
shift 3
out=${MODEL_OUT:-build/model}
cpu=${MODEL_CPU:-12}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"
export TMPDIR=/tmp

echo "model $name: $source, expected: $expect"

# Set the constants of this run
cp "$source" "$out/$name.m" || exit 1
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant: .*;" "$out/$name.m"; then
    echo "model $name: FAIL, no constant $constant in $source"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$out/$name.m"
  echo "model $name: $constant = $value"
done

# Build the verifier
rumur --threads 1 --output "$out/$name.c" "$out/$name.m" || { echo "model $name: FAIL, rumur"; exit 1; }
gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "model $name: FAIL, gcc"; exit 1; }

# Check, pinned so that runs repeat
start=$(date +%s)
timeout "$limit" taskset -c "$cpu" "$out/$name" > "$out/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E "^[[:space:]]+[0-9]+ states, " "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

# Read the verdict
if [ "$status" -eq 124 ]; then
  verdict=timeout
elif [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
  verdict=holds
elif [ "$status" -eq 1 ] && grep -q "error(s) found" "$out/$name.log"; then
  verdict=fails
else
  verdict=broken
fi
echo "model $name: $verdict in $seconds s, ${states:-no state count}"
if [ "$verdict" = fails ]; then
  grep -m 1 -i -E "assertion failed|invariant .* failed|violated|deadlock" "$out/$name.log" \
    | sed "s/^[[:space:]]*/model $name: /"
fi

if [ "$verdict" = "$expect" ]; then
  echo "model $name: PASS"
  exit 0
fi
echo "model $name: FAIL, expected $expect, got $verdict (log $out/$name.log)"
exit 1
