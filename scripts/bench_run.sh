#!/bin/bash
# One run of a cluster testbench on the RTL, in the simulator that CHECK_SIMULATE names
# Usage: bench_run.sh NAME TOP BENCH_FILE PLUSARG...
set -u

project=$(cd "$(dirname "$0")/.." && pwd)
name=${1:-}
top=${2:-}
bench=${3:-}
shift 3 2> /dev/null
build=${CHECK_BUILD:-$project/build/checks}/$name

finish() {
  echo "CHECK $name $1 $2"
  [ "$1" = PASS ]
  exit
}

if [ -z "$name" ] || [ -z "$top" ] || [ -z "$bench" ]; then
  finish FAIL "usage: bench_run.sh NAME TOP BENCH_FILE PLUSARG..."
fi
if [ -z "${CHECK_SIMULATE:-}" ]; then
  finish FAIL "no simulator command in CHECK_SIMULATE"
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Sources
# BENCH_SOURCES can name a changed copy of the RTL. The sensor stub drives nothing, so its behavioural
# model replaces it, and the clock gate and tie cells get the bench's models.
models=("$project/tb/thermal_sensor_model.sv" "$project/tb/asap7_icg_model.sv" "$project/tb/asap7_tie_model.sv")
if [ -n "${BENCH_SOURCES:-}" ]; then
  read -r -a sources <<< "$BENCH_SOURCES"
else
  sources=("$project/rtl/attn_pkg.sv")
  for file in "$project"/rtl/*.sv; do
    case $(basename "$file") in
      attn_pkg.sv | thermal_sensor.sv) ;;
      *) sources+=("$file") ;;
    esac
  done
fi
sources+=("${models[@]}" "${BENCH_PACKAGE:-$project/tb/attn_ref_pkg.sv}" "$bench")
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    finish FAIL "missing source $file"
  fi
done
realpath "${sources[@]}" > "$build/files.f"

# Run
# The bench prints BENCH PASS as its last line only when every lane compared equal. A missing line, any
# BENCH FAIL or a simulator error fails the run.
command=${CHECK_SIMULATE//\{top\}/$top}
command=${command//\{files\}/$build/files.f}
log=$build/run.log
(cd "$build" && $command "$@") > "$log" 2>&1
status=$?
last=$(grep -v '^\s*$' "$log" | tail -n 1)
if [ "$status" -ne 0 ]; then
  finish FAIL "simulator exit $status, log $log"
fi
if grep -q 'BENCH FAIL' "$log"; then
  finish FAIL "$(grep -m 1 'BENCH FAIL' "$log"), first error: $(grep -m 1 '^ERROR' "$log"), log $log"
fi
if [ "$last" != "BENCH PASS" ]; then
  finish FAIL "last line is not BENCH PASS: $last, log $log"
fi
finish PASS "$(grep -m 1 '^compared cycles' "$log"), log $log"
