#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=${BENCH_OUT:-build/bench}
mkdir -p "$out/logs"

json() {
  python3 -c 'import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1:]:
    value = value[int(key)] if isinstance(value, list) else value[key]
print("\n".join(map(str, value)) if isinstance(value, list) else value)' "$@"
}

top=$(json bench top)
period=$(json clocks 0 period_ns)
mapfile -t sources < <(json files; json bench files)
mapfile -t runs < <(json bench plusargs)

echo "building $top"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" --Mdir "$out/obj" -o "$top" tb/models/*.v "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "build failed, see $out/build.log"
  exit 1
fi

failed=0
passed=0
total=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed -e 's/^+//' -e 's/ +/,/g')
  if [ $# -gt 0 ]; then
    wanted=0
    for pick in "$@"; do
      [ "$name" = "test=$pick" ] && wanted=1
    done
    [ $wanted -eq 1 ] || continue
  fi

  log="$out/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/$top" $args +period_ns="$period" > "$log" 2>&1
  code=$?
  end=$(date +%s.%N)
  seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.2f", b - a }')
  total=$(awk -v a="$total" -v b="$seconds" 'BEGIN { printf "%.2f", a + b }')

  # the simulator's own report follows the verdict, one line each starting with "- "
  last=$(grep -v -e '^- ' -e '^%Warning' "$log" | tail -1)
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
    figures=$(grep -m1 'BENCH FAIL' "$log" || echo "exit $code: $last")
  fi
  printf '%-20s %s %7s s  %s\n' "$name" "$status" "$seconds" "$figures"
done

echo "$passed passed, $failed failed ($total s of simulation)"
[ $failed -eq 0 ]
