#!/bin/bash
# ECO rounds on the routed database: clock leaves at ss where the level
# balances its clocks, hold at ff, then the rest at ss, until a round changes
# nothing or three rounds have run. A session that changes something is
# reported at both corners, which writes the SPEF that the next session
# reads. Where the level holds its trunk wires, each step's nets are routed
# in scratch sessions and spliced back before the report.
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

# The ECO's nets routed around the held wires. An attempt that ends with
# code 3 has listed the nets of its violations and the held nets in their
# way, and the next routes those on the wires that it left.
route_attempt() {
  local stage=$1 attempt status log
  for attempt in 1 2 3 4 5 6 7 8 9 10; do
    log=$level_dir/logs/${stage}_route$attempt.log
    echo "${stage}_route$attempt: eco_route.py"
    set +e
    STAGE=$stage ECO_ROUTE_ATTEMPT=$attempt "${OPENROAD:-openroad}" -no_init -exit -python flow/scripts/eco_route.py \
      > "$log" 2>&1
    status=$?
    set -e
    grep '^eco_route:' "$log" | cut -c1-200
    if [ $status = 0 ]; then
      return 0
    fi
    if [ $status != 3 ]; then
      tail -40 "$log"
      exit 1
    fi
  done
  echo "${stage}: violations were still left after $attempt attempts"
  return 1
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
  rm -f "$level_dir/$stage".{changed,odb,held.def,progress.def,routed.def,def,route_nets,held_nets,connect.tcl}
  run "$stage" CORNER=$corner ECO_STEP=$eco_kind "$@" SOURCE_STAGE=$source_stage STAGE=$stage \
    "${OPENROAD:-openroad}" -no_init -exit flow/scripts/eco.tcl
  if [ ! -f "$level_dir/$stage.changed" ]; then
    echo "$stage: no record of the changed cells"
    exit 1
  fi

  # Route around the held wires, where the level holds them
  # A step whose nets cannot be routed is dropped, and its kind is not tried
  # again, so the rounds go on from the database before it. In run r25 the
  # first clock step stopped the whole ECO, and the bank had no database.
  if [ -f "$level_dir/$stage.held.def" ]; then
    if ! route_attempt $stage; then
      echo "$stage: dropped; the ECO goes on from $source_stage without $step steps"
      dropped="$dropped $step"
      return 1
    fi
    run "${stage}_splice" python3 flow/scripts/eco_splice.py "$level_dir/$stage.held.def" \
      "$level_dir/$stage.routed.def" "$level_dir/$stage.held_nets" "$level_dir/$stage.def"
    run "${stage}_load" STAGE=$stage "${OPENROAD:-openroad}" -no_init -exit flow/scripts/eco_load.tcl
  fi
  [ -s "$level_dir/$stage.changed" ]
}

steps="fast slow"
if [ "${ECO_CLOCK:-0}" = 1 ]; then
  steps="clock $steps"
fi
source_stage=5_route
dropped=""

for round in 1 2 3; do
  changed=0
  for step in $steps; do
    case " $dropped " in
      *" $step "*) continue ;;
    esac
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
