#!/usr/bin/env bash
# Build and check the Murphi models, or with --broken NAME (or all) show that a broken rule is caught
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
murphi=$root/model/murphi
build=$root/build/model
threads=4
limit=300

if [ $# -gt 0 ] && ! { [ $# -eq 2 ] && [ "$1" = "--broken" ]; }; then
  echo "usage: $0 [--broken NAME|all]"
  exit 1
fi

mkdir -p "$build"
for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

# name, model, constants
configurations=(
  "messages_one_cq rsch_messages"
  "messages_two_cq rsch_messages NUM_CQ=2 CQ_ENTRIES=2"
  "messages_stalled_cq rsch_messages NUM_CQ=2 CQ_ENTRIES=2 STALLED_CQ=0"
  "pipeline rsch_grant_pipeline"
  "pipeline_one_grant rsch_grant_pipeline BUILDER_GRANTS=1"
  "pipeline_two_cq rsch_grant_pipeline NUM_CQ=2 SPLITS=0 REPEAT_DOORBELLS=0"
)

broken=(
  "tag-reuse rsch_messages RETIRE_ON_DONE=0"
  "tag-reuse-unchecked rsch_messages RETIRE_ON_DONE=0 CONTEXT_CHECK=0"
  "open-chunks rsch_messages OPEN_LIMIT=2"
  "zero-weight-messages rsch_messages ZERO_WEIGHT_SQ=1 --deadlock-detection=off"
  "no-cq-gate rsch_messages CQ_GATE=0 FRONT_END_RESERVES=0"
  "no-reservation rsch_messages NUM_CQ=2 CQ_ENTRIES=2 STALLED_CQ=0 FRONT_END_RESERVES=0"
  "grant-gap rsch_grant_pipeline GRANT_GAP=1"
  "no-forward rsch_grant_pipeline FORWARD=0"
  "forward-any-cq rsch_grant_pipeline FORWARD=2 NUM_CQ=2"
  "cq-space-lag rsch_grant_pipeline FLAG_LAG=1"
  "builder-room-lag rsch_grant_pipeline FLAG_LAG=2 BUILDER_GRANTS=1"
  "check-lag rsch_grant_pipeline CHECK_LAG=1"
  "zero-weight-pipeline rsch_grant_pipeline ZERO_WEIGHT_SQ=1"
)

# check NAME MODEL CONSTANT=VALUE|--RUMUR-OPTION... ; returns 0 on a full pass, 1 on an error,
# 2 when it can't run
check() {
  local name=$1 model=$2
  shift 2
  local source=$build/$name.m
  local options=()
  cp "$murphi/$model.m" "$source"
  for setting in "$@"; do
    if [ "${setting#--}" != "$setting" ]; then
      options+=("$setting")
      continue
    fi
    local key=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $key: " "$source"; then
      echo "FAIL: $name: no constant $key in $model.m"
      return 2
    fi
    sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
  done
  rumur --threads $threads "${options[@]}" --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1 || {
    echo "FAIL: $name: rumur could not translate the model"
    return 2
  }
  gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.gcc.log" 2>&1 || {
    echo "FAIL: $name: gcc could not build the verifier"
    return 2
  }
  local start=$SECONDS
  timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  local status=$?
  local states
  states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$build/$name.log" | tail -1)
  if [ $status -eq 124 ]; then
    echo "FAIL: $name: no result within $limit s"
    return 2
  fi
  if [ $status -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
    echo "PASS: $name: $states, $((SECONDS - start)) s"
    return 0
  fi
  if grep -q "error trace for the error" "$build/$name.log"; then
    echo "ERROR: $name: $(sed -n '/error trace for the error/{n;n;p;q}' "$build/$name.log" | sed 's/^[[:space:]]*//; s/^Assertion failed: [^ ]*: //'), $states"
    return 1
  fi
  if grep -q "liveness property .* violated" "$build/$name.log"; then
    echo "ERROR: $name: $(grep -o 'liveness property .* violated' "$build/$name.log" | head -1), $states"
    return 1
  fi
  echo "FAIL: $name: verifier exited with $status"
  return 2
}

if [ $# -eq 2 ]; then
  want=$2
  status=0
  found=0
  for entry in "${broken[@]}"; do
    set -- $entry
    if [ "$want" != all ] && [ "$want" != "$1" ]; then
      continue
    fi
    found=1
    name=broken_${1//-/_}
    shift
    check "$name" "$@"
    case $? in
      1) echo "expected: the broken rule is caught" ;;
      0) echo "FAIL: $name: the broken rule was not caught"; status=1 ;;
      *) status=1 ;;
    esac
  done
  if [ $found -eq 0 ]; then
    echo "FAIL: no broken variant named $want"
    exit 1
  fi
  exit $status
fi

status=0
for entry in "${configurations[@]}"; do
  check $entry || status=1
done
exit $status
