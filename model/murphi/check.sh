#!/bin/sh
# ----------------------------------------------------------------------
# check.sh
# Generate, compile and run one model configuration
# ----------------------------------------------------------------------

# usage: check.sh NAME MODEL BUILD WANT [CONSTANT=VALUE ...]
# WANT is "pass", or a part of the error message the run must stop on.

set -u
name=$1
model=$2
build=$3
want=$4
shift 4

threads=${MODEL_THREADS:-2}
limit=${MODEL_LIMIT:-300}
rumur=${RUMUR:-rumur}
cc=${MODEL_CC:-gcc}
cflags=${MODEL_CFLAGS:--O2 -mcx16}

mkdir -p "$build"
source_file=$build/$name.m
verifier=$build/$name
log=$build/$name.log

# Set the constants
cp "$model" "$source_file"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\( *$constant *:\).*;/\1 $value;/" "$source_file"
  if ! grep -q "^ *$constant *: $value;" "$source_file"; then
    echo "model  $name  FAIL  constant $constant not found in $model"
    exit 1
  fi
done

# Generate and compile
if ! "$rumur" --threads "$threads" --output "$verifier.c" "$source_file" > "$log" 2>&1; then
  echo "model  $name  FAIL  generation failed, see $log"
  exit 1
fi
if ! $cc $cflags -o "$verifier" "$verifier.c" -lpthread >> "$log" 2>&1; then
  echo "model  $name  FAIL  compilation failed, see $log"
  exit 1
fi

# Run
start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
found=$(sed -n '/error trace for the error/{n;n;p;}' "$log" | sed 's/^[[:space:]]*//' | head -n 1)

if [ "$status" -eq 124 ]; then
  echo "model  $name  FAIL  still running after $limit s"
  exit 1
fi

if [ "$want" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
    printf 'model  %-18s pass                %10s states  %4s s\n' "$name" "$states" "$seconds"
    exit 0
  fi
  echo "model  $name  FAIL  ${found:-exit status $status}, see $log"
  exit 1
fi

# A known-bad variant must stop on its own error
if [ "$status" -ne 0 ] && printf '%s\n' "$found" | grep -qF "$want"; then
  printf 'model  %-18s fails as required   %10s states  %4s s  (%s)\n' "$name" "$states" "$seconds" "$found"
  exit 0
fi
echo "model  $name  FAIL  expected \"$want\", got \"${found:-no error}\", see $log"
exit 1
