#!/bin/bash
# ECO rounds on the routed database: clock leaves at ss where the level
# balances its clocks, hold at ff, then the rest at ss, until a round changes
# nothing or three rounds have run. A session that changes
# something is reported at both corners, which writes the SPEF that the next
# session reads.
set -eo pipefail

level_dir=$BUILD_DIR/$LEVEL
mkdir -p "$level_dir/logs" "$level_dir/reports"

run() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "$name: $*"
  if ! env "$@" > "$level_dir/logs/$name.log" 2>&1; then
    tail -40 "$level_dir/logs/$name.log"
    exit 1
  fi
  echo "$name $(( $(date +%s) - start )) s" | tee -a "$level_dir/reports/runtime.txt"
}

# One ECO step: its corner, and whether it changed anything
# $1 step (clock, fast or slow), $2 stage name, then further environment
eco_step() {
  local step=$1 stage=$2
  shift 2
  local corner=$step eco_kind=timing
  if [ "$step" = clock ]; then
    corner=slow
    eco_kind=clock
  fi
  rm -f "$level_dir/$stage.changed" "$level_dir/$stage.odb"
  run "$stage" CORNER=$corner ECO_STEP=$eco_kind "$@" SOURCE_STAGE=$source_stage STAGE=$stage \
    "${OPENROAD:-openroad}" -no_init -exit flow/scripts/eco.tcl
  if [ ! -f "$level_dir/$stage.changed" ]; then
    echo "$stage: no record of the changed cells"
    exit 1
  fi
  [ -s "$level_dir/$stage.changed" ]
}

steps="fast slow"
if [ "${ECO_CLOCK:-0}" = 1 ]; then
  steps="clock $steps"
fi
source_stage=5_route

for round in 1 2 3; do
  changed=0
  for step in $steps; do
    stage=5_eco${round}_$step
    if eco_step $step $stage; then
      changed=1
      for report_corner in slow fast; do
        run "${stage}_report_$report_corner" CORNER=$report_corner STAGE=$stage \
          "${OPENROAD:-openroad}" -no_init -exit flow/scripts/report.tcl
      done
      source_stage=$stage
    fi
  done
  if [ $changed = 0 ]; then
    break
  fi
done

echo "ECO: final database from $source_stage"
cp "$level_dir/$source_stage.odb" "$level_dir/5_eco.odb"
