#!/usr/bin/env bash
# builds and runs the protocol models, then checks that each one fails on a
# known-bad variant of the design
set -euo pipefail
cd "$(dirname "$0")"
out=${MODEL_OUT:-../build/model}
mkdir -p "$out"
command -v rumur >/dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }

check() {
  local name=$1 source=$2 expect=$3
  rumur "$source" --output "$out/$name.c"
  gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  local log="$out/$name.log"
  set +e
  timeout 300 "$out/$name" >"$log" 2>&1
  local status=$?
  set -e
  if [ "$expect" = pass ]; then
    if [ $status -ne 0 ] || ! grep -q "No error found" "$log"; then
      echo "model: $name FAILED (exit $status), see $log"
      return 1
    fi
  else
    if ! grep -q "$expect" "$log"; then
      echo "model: bad variant $name was not caught (wanted '$expect'), see $log"
      return 1
    fi
  fi
  if [ "$expect" = pass ]; then
    echo "model: $name passed, $(grep -E '^[[:space:]]+[0-9]+ states' "$log" | head -1 | xargs)"
  else
    echo "model: bad variant $name caught: $(grep -A2 'error trace for' "$log" | tail -1 | xargs)"
  fi
}

check pw_messages pw_messages.m pass
check jitter_pipeline jitter_pipeline.m pass

# advancing with a single slot left empties the buffer under the playout
sed 's/^  elsif count >= 2 then$/  elsif count >= 1 then/' pw_messages.m >"$out/bad_advance.m"
check bad_advance "$out/bad_advance.m" "error(s) found"

# two writers of one count: the advance overwrites a commit of the same cycle
sed 's/^    count := count + commit - advance;$/    if advance = 1 then count := count - advance; else count := count + commit; endif;/' \
  jitter_pipeline.m >"$out/bad_count.m"
check bad_count "$out/bad_count.m" "count equals the committed slots"
