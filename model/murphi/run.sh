#!/bin/sh
# Protocol model runs

set -u

selftest=0
build=build/model
for argument in "$@"; do
  case "$argument" in
    --selftest) selftest=1 ;;
    -*) echo "run.sh: unknown option $argument" >&2; exit 2 ;;
    *) build=$argument ;;
  esac
done

here=$(cd "$(dirname "$0")" && pwd)
cases=$here/../../tests/cases/murphi/variants.txt
threads=4
limit=300
capacity=1073741824

# Check the tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# Build and run one model with a variant, leaving the exit code in $status
run_model() {
  model=$1
  variant=$2
  name=${model}_v$variant
  sed "s/^  VARIANT: 0;/  VARIANT: $variant;/" "$here/$model.m" > "$build/$name.m"
  if ! grep -q "^  VARIANT: $variant;" "$build/$name.m"; then
    echo "FAIL: $model.m has no VARIANT constant" >&2
    status=2
    return
  fi
  if ! rumur --threads "$threads" --pack-state off --set-capacity "$capacity" --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL: rumur could not translate $name (see $build/$name.rumur.log)" >&2
    status=2
    return
  fi
  if ! gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.gcc.log" 2>&1; then
    echo "FAIL: gcc could not compile $name (see $build/$name.gcc.log)" >&2
    status=2
    return
  fi
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" | tail -1)
  echo "  $name: exit $status after ${seconds} s, ${states:-no state count}"
  if [ "$status" -eq 124 ]; then
    echo "FAIL: $name ran past $limit s" >&2
    status=2
  fi
}

failures=0

if [ "$selftest" -eq 0 ]; then
  # Check the specified design
  for model in credits pipeline; do
    echo "model $model"
    run_model "$model" 0
    if [ "$status" -eq 0 ] && grep -q "No error found" "$build/${model}_v0.log"; then
      echo "PASS: $model"
    else
      echo "FAIL: $model (see $build/${model}_v0.log)"
      failures=$((failures + 1))
    fi
  done
else
  # Require every broken design to fail with its own message
  if [ ! -r "$cases" ]; then
    echo "FAIL: $cases not found" >&2
    exit 1
  fi
  count=0
  while read -r model variant message; do
    case "$model" in ''|'#'*) continue ;; esac
    count=$((count + 1))
    echo "variant $model $variant, expecting: $message"
    run_model "$model" "$variant"
    if [ "$status" -eq 1 ] && grep -qF "$message" "$build/${model}_v$variant.log"; then
      echo "PASS: $model variant $variant fails as expected"
    else
      echo "FAIL: $model variant $variant did not fail with: $message"
      failures=$((failures + 1))
    fi
  done < "$cases"
  if [ "$count" -eq 0 ]; then
    echo "FAIL: no variants in $cases" >&2
    exit 1
  fi
fi

if [ "$failures" -ne 0 ]; then
  echo "$failures model check(s) failed"
  exit 1
fi
echo "all model checks passed"
