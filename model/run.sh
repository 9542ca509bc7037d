#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
work=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
only=${1:-}

mkdir -p "$work"

# name | model | expected outcome | constant overrides
# a variant must fail on exactly the property named in its row
runs=(
  "message|sf_message.m|pass|"
  "message_release_on_completion|sf_message.m|a back-invalidation never meets a grant or entry of its line|ACK_HOLDS_WAY=false"
  "message_release_on_completion_presence|sf_message.m|every copy is in the presence vector or being invalidated|ACK_HOLDS_WAY=false CHECK_ORDER=false"
  "message_release_on_completion_owner|sf_message.m|single owner|ACK_HOLDS_WAY=false CHECK_ORDER=false CHECK_PRESENCE=false"
  "pipeline|sf_pipeline.m|pass|"
  "pipeline_four_ways|sf_pipeline.m|pass|WAYS=4 LEVELS=2 ENTRIES=5 OTHER_SETS=false CHECK_PROGRESS=false"
  "pipeline_no_replay_reserve|sf_pipeline.m|eviction finds no free tracker entry|REPLAY_RESERVE=false"
  "pipeline_one_deep_bypass|sf_pipeline.m|lookup does not see the directory as if serial|BYPASS_DEPTH=1"
  "pipeline_plru_bypass_on_write|sf_pipeline.m|lookup does not see the pseudo-LRU as if serial|PLRU_BYPASS_ALWAYS=false"
  "pipeline_no_victim_replay|sf_pipeline.m|lookup proceeds while its line is live in another entry|VICTIM_REPLAY=false"
  "pipeline_replay_skips_conflict_check|sf_pipeline.m|lookup proceeds while its line is live in another entry|REPLAY_CONFLICT_CHECK=false"
  "pipeline_replay_misses_retire|sf_pipeline.m|every request completes once new requests stop|REPLAY_SEES_RETIRE=false"
)

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

failures=0
printf '%-42s %-6s %12s %8s\n' run result states seconds

for row in "${runs[@]}"; do
  IFS='|' read -r name model expected overrides <<< "$row"
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    continue
  fi

  # apply the overrides and insist that each one matched a constant
  source_file=$work/$name.m
  cp "$here/$model" "$source_file"
  ok=1
  for setting in $overrides; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $constant: " "$source_file"; then
      echo "FAIL: $name has no constant $constant"
      ok=0
      continue
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
  done

  log=$work/$name.log
  status=FAIL
  if [ $ok = 1 ] &&
     rumur --quiet --threads "$threads" --deadlock-detection stuck \
       "$source_file" --output "$work/$name.c" > "$log" 2>&1 &&
     cc -std=c11 -O2 -mcx16 "$work/$name.c" -o "$work/$name" -lpthread >> "$log" 2>&1; then
    start=$(date +%s)
    timeout "$limit" "$work/$name" > "$log" 2>&1
    code=$?
    elapsed=$(( $(date +%s) - start ))
    if [ $code = 124 ]; then
      echo "FAIL: $name ran past $limit s"
    elif [ "$expected" = pass ]; then
      if [ $code = 0 ] && grep -q 'No error found' "$log"; then
        status=pass
      fi
    elif [ $code != 0 ] && grep -q "\"$expected\"\|: $expected\$" "$log"; then
      status=fails
    fi
  else
    elapsed=0
    echo "FAIL: $name did not build, see $log"
  fi

  states=$(grep -o '^[[:space:]]*[0-9]* states' "$log" | tail -n 1 | tr -dc '0-9')
  printf '%-42s %-6s %12s %8s\n' "$name" "$status" "${states:-?}" "$elapsed"
  if [ $status = FAIL ]; then
    failures=$((failures + 1))
    grep -m 3 -i 'failed\|violated\|error\|deadlock' "$log" | sed 's/^/    /'
  fi
done

if [ $failures != 0 ]; then
  echo "FAIL: $failures model runs did not give their expected result"
  exit 1
fi
echo "PASS: every model run gave its expected result"
