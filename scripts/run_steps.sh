#!/usr/bin/env bash
# Run make steps in the order of their needs, several at once
#
# Usage: run_steps.sh LOG_DIR LABEL PREFIX JOBS STEP:NEED,NEED ...
# Each step runs as "make PREFIXSTEP" once every step that it needs has passed. A step whose
# need failed, was not run or is not in the list is NOT RUN, and counts as failed. A need written
# ~STEP only waits for that step to end, whether it passed or not. At most JOBS steps run at once.
# The script fails if any step fails or is not run.
set -u

if [ $# -lt 5 ]; then
  echo "run_steps: usage: run_steps.sh LOG_DIR LABEL PREFIX JOBS STEP:NEEDS ..." >&2
  exit 2
fi
log_dir=$1
label=$2
prefix=$3
jobs=$4
shift 4
case $jobs in
  ''|*[!0-9]*|0) echo "run_steps: JOBS must be a positive number, not '$jobs'" >&2; exit 2 ;;
esac
make_command=${MAKE:-make}
mkdir -p "$log_dir"

declare -A needs state started step_of
order=()
for entry in "$@"; do
  step=${entry%%:*}
  if [ -z "$step" ] || [ -n "${state[$step]:-}" ]; then
    echo "run_steps: empty or repeated step in '$entry'" >&2
    exit 2
  fi
  list=${entry#*:}
  needs[$step]=${list//,/ }
  state[$step]=waiting
  order+=("$step")
done

begin=$(date +%s)
running=0
failed=""

# Start every step that can start; mark those whose needs cannot pass
launch() {
  local step need ready missing progress=1
  while [ $progress -eq 1 ]; do
    progress=0
    for step in "${order[@]}"; do
      [ "${state[$step]}" = waiting ] || continue
      ready=1
      missing=""
      for need in ${needs[$step]}; do
        if [ "${need#\~}" != "$need" ]; then
          case ${state[${need#\~}]:-absent} in
            passed|failed|not_run) ;;
            waiting|running) ready=0 ;;
            *) missing="$missing $need" ;;
          esac
          continue
        fi
        case ${state[$need]:-absent} in
          passed) ;;
          waiting|running) ready=0 ;;
          *) missing="$missing $need" ;;
        esac
      done
      if [ -n "$missing" ]; then
        echo "$label: $step NOT RUN, it needs$missing"
        state[$step]=not_run
        failed="$failed $step"
        progress=1
      elif [ $ready -eq 1 ] && [ $running -lt $jobs ]; then
        started[$step]=$(date +%s)
        "$make_command" --no-print-directory "$prefix$step" > "$log_dir/$step.log" 2>&1 &
        step_of[$!]=$step
        state[$step]=running
        running=$((running + 1))
        progress=1
      fi
    done
  done
}

launch
while [ $running -gt 0 ]; do
  finished=""
  status=0
  wait -n -p finished || status=$?
  if [ -z "$finished" ] || [ -z "${step_of[$finished]:-}" ]; then
    echo "run_steps: lost track of a step (wait gave '$finished')" >&2
    exit 1
  fi
  step=${step_of[$finished]}
  running=$((running - 1))
  seconds=$(( $(date +%s) - started[$step] ))
  if [ $status -eq 0 ]; then
    state[$step]=passed
    echo "$label: $step PASS in $seconds s"
    { grep -E 'PASS|NOT RUN|SIGNOFF' "$log_dir/$step.log" || true; } | tail -n 3 | sed 's/^/    /'
  else
    state[$step]=failed
    failed="$failed $step"
    echo "$label: $step FAIL in $seconds s, see $log_dir/$step.log"
    { grep -E 'FAIL|SIGNOFF|Error' "$log_dir/$step.log" || true; } | tail -n 8 | sed 's/^/    /'
  fi
  launch
done

for step in "${order[@]}"; do
  if [ "${state[$step]}" = waiting ]; then
    echo "$label: $step NOT RUN, left waiting"
    failed="$failed $step"
  fi
done

seconds=$(( $(date +%s) - begin ))
if [ -n "$failed" ]; then
  echo "$label: FAIL in $seconds s:$failed"
  exit 1
fi
echo "$label: PASS in $seconds s"
