#!/usr/bin/env bash
# Model check runs

set -u

build=${1:?usage: check.sh BUILD_DIR [RUN...]}
shift
here=$(cd "$(dirname "$0")" && pwd)
threads=4
limit=300

# name | model | deadlock detection | expected result | constant settings
runs="
links|links|stuck|pass|
links_tracked|links|stuck|pass|TRACKING=true DRAIN=false
links_mesh|links|stuck|pass|MESH=true NUM_CORES=1
links_mesh_tracked|links|stuck|pass|MESH=true NUM_CORES=1 TRACKING=true DRAIN=false
links_no_array_rule|links|stuck|deadlock|ARRAY_RULE=false
links_mesh_no_array_rule|links|stuck|deadlock|MESH=true NUM_CORES=1 ARRAY_RULE=false
links_ignore_credits|links|stuck|invariant \"east link credits conserved\" failed|MESH=true NUM_CORES=1 COUNT_DISCONNECTED_CREDITS=false
links_fault_broadcast|links|stuck|invariant \"tracked event neither lost nor duplicated\" failed|TRACKING=true DRAIN=false FAULT=1
links_fault_reorder|links|stuck|flits of one source overtook each other|MESH=true NUM_CORES=1 TRACKING=true DRAIN=false FAULT=2
mesh_router|mesh_router|off|pass|
mesh_router_rate|mesh_router|off|pass|BUFFER_DEPTH=5 SATURATED=true
mesh_router_rate_depth4|mesh_router|off|invariant \"one flit per cycle when saturated\" failed|BUFFER_DEPTH=4 SATURATED=true
mesh_router_fault_pointer|mesh_router|off|tracked flit passed over more often than round robin allows|FAULT=1
mesh_router_fault_order|mesh_router|off|flits of one input and output reordered|FAULT=2
mesh_router_fault_local_register|mesh_router|off|flit written into the full ingress buffer|FAULT=3
mesh_router_fault_counter|mesh_router|off|invariant \"credit conservation on the south link\" failed|FAULT=4
"

# check the tools first
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "model: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done

mkdir -p "$build"
summary="$build/summary.txt"
: > "$summary"
failed=0
passed=0

# set one constant, and fail unless exactly one line matched
apply() {
  local file=$1 setting=$2
  local name=${setting%%=*} value=${setting#*=}
  local hits
  hits=$(grep -c "^  $name: [^;]*;" "$file")
  if [ "$hits" != 1 ]; then
    echo "constant $name found $hits times"
    return 1
  fi
  sed -i "s/^  $name: [^;]*;/  $name: $value;/" "$file"
}

while IFS='|' read -r name model deadlock expect settings; do
  [ -z "$name" ] && continue
  if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$name"; then
    continue
  fi
  echo "model: $name ($model${settings:+, $settings}) ..."
  source="$build/$name.m"
  log="$build/$name.log"
  cp "$here/$model.m" "$source"
  ok=1
  for setting in $settings; do
    apply "$source" "$setting" > "$log" || ok=0
  done

  # generate, compile and run the verifier
  if [ $ok = 1 ]; then
    rumur --threads $threads --deadlock-detection "$deadlock" \
      --output "$build/$name.c" "$source" > "$log" 2>&1 &&
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$log" 2>&1 || ok=0
  fi
  status=0
  start=$(date +%s)
  if [ $ok = 1 ]; then
    timeout $limit "$build/$name" >> "$log" 2>&1
    status=$?
  fi
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$log" | tail -1 | cut -d' ' -f1)

  # judge the result against the expectation
  if [ $ok = 0 ]; then
    verdict="FAIL (did not build)"
  elif [ $status = 124 ]; then
    verdict="FAIL (time-out after $limit s)"
  elif [ "$expect" = pass ]; then
    if [ $status = 0 ] && grep -q "No error found" "$log" && ! grep -q "not hit" "$log"; then
      verdict="PASS"
    else
      verdict="FAIL ($(grep -A2 'error trace for' "$log" | tail -1 | sed 's/^\s*//'))"
    fi
  else
    if [ $status != 0 ] && grep -A2 "error trace for" "$log" | grep -qF "$expect"; then
      verdict="PASS (fails as expected: $expect)"
    else
      verdict="FAIL (expected: $expect)"
    fi
  fi
  case $verdict in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
  line="$name: $verdict, ${states:-no} states, $seconds s"
  echo "model: $line"
  echo "$line" >> "$summary"
done <<< "$runs"

echo "$passed passed, $failed failed"
echo "$passed passed, $failed failed" >> "$summary"
[ $failed = 0 ] && [ $passed -gt 0 ]
