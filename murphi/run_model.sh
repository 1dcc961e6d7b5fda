#!/bin/sh
# usage: run_model.sh MODEL NAME [CONSTANT=VALUE ...]
# exit 0 when no error is found, 1 when the checker reports an error, 2 when the run itself fails
model=$1
name=$2
shift 2
build=${BUILD:?BUILD is not set}
threads=${THREADS:-4}
limit=${LIMIT:-300}

command -v rumur >/dev/null || { echo "$name: rumur is not installed (apt-get install rumur)"; exit 2; }
mkdir -p "$build"
cp "$model" "$build/$name.m"
for setting in "$@"; do
  key=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $key : [0-9]*;" "$build/$name.m" || { echo "$name: model has no constant $key"; exit 2; }
  sed -i "s/^  $key : [0-9]*;/  $key : $value;/" "$build/$name.m"
done

rumur --quiet --deadlock-detection off --threads "$threads" "$build/$name.m" -o "$build/$name.c" || exit 2
gcc -O2 -mcx16 "$build/$name.c" -o "$build/$name" -lpthread || exit 2

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E "states, .* rules fired" "$build/$name.log" | sed 's/^[[:space:]]*//')

if [ $status -eq 124 ]; then
  echo "$name: past the limit of $limit s"
  exit 2
fi
if grep -q "No error found" "$build/$name.log" && [ $status -eq 0 ]; then
  echo "$name: no error, $states ($seconds s)"
  exit 0
fi
if grep -q "error trace for" "$build/$name.log"; then
  reason=$(grep -A2 "error trace for" "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
  echo "$name: error, $reason ($seconds s, log in $build/$name.log)"
  exit 1
fi
if grep -q "liveness property .* violated" "$build/$name.log"; then
  reason=$(grep -m1 "liveness property .* violated" "$build/$name.log" | sed 's/^[[:space:]]*//')
  echo "$name: error, $reason ($seconds s, log in $build/$name.log)"
  exit 1
fi
if grep -q "cover .* not hit" "$build/$name.log"; then
  reason=$(grep -m1 "cover .* not hit" "$build/$name.log" | sed 's/^[[:space:]]*//')
  echo "$name: error, $reason ($seconds s, log in $build/$name.log)"
  exit 1
fi
echo "$name: no result in $build/$name.log (exit $status)"
exit 2
