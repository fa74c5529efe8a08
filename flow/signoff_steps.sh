#!/bin/bash
# Steps of make signoff, each started once its predecessors have ended and its memory is free
set -u -o pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 LOG_DIR BUDGET_GB NAME:TARGETS:AFTER:GB..." >&2
  exit 2
fi
log_dir=$1
budget=$2
shift 2
make_command=${MAKE_COMMAND:-make}
mkdir -p "$log_dir"

# A step is NAME:TARGETS:AFTER:GB: make goals joined by +, the steps that must end first joined by
# commas, and the memory that it books.
declare -a names=()
declare -A targets=() after=() booked=() state=() pid_of=()
for step in "$@"; do
  IFS=: read -r name goals preds gb extra <<< "$step"
  if [ -z "$name" ] || [ -z "$goals" ] || ! [[ "$gb" =~ ^[0-9]+$ ]] || [ -n "${extra:-}" ]; then
    echo "signoff_steps: malformed step '$step' (NAME:TARGETS:AFTER:GB)" >&2
    exit 2
  fi
  if [ -n "${targets[$name]+x}" ]; then
    echo "signoff_steps: step $name is given twice" >&2
    exit 2
  fi
  if [ "$gb" -gt "$budget" ]; then
    echo "signoff_steps: step $name books $gb GB, more than the budget of $budget GB" >&2
    exit 2
  fi
  names+=("$name")
  targets[$name]=${goals//+/ }
  after[$name]=${preds//,/ }
  booked[$name]=$gb
  state[$name]=waiting
done
for name in "${names[@]}"; do
  for pred in ${after[$name]}; do
    if [ -z "${targets[$pred]+x}" ]; then
      echo "signoff_steps: step $name follows unknown step $pred" >&2
      exit 2
    fi
  done
done

in_use=0
remaining=${#names[@]}
while [ "$remaining" -gt 0 ]; do
  # Start what may start, in the order given. A step waits rather than let a later one pass it, and it
  # runs even when one that it follows failed, since a make that lacks an input fails on its own.
  for name in "${names[@]}"; do
    [ "${state[$name]}" = waiting ] || continue
    ready=1
    for pred in ${after[$name]}; do
      [ "${state[$pred]}" = ended ] || ready=0
    done
    [ "$ready" = 1 ] || continue
    if [ $((in_use + booked[$name])) -gt "$budget" ]; then
      break
    fi
    echo "== $name ($(date +%H:%M)): ${targets[$name]}"
    # shellcheck disable=SC2086
    ( $make_command ${targets[$name]} > "$log_dir/$name.make.log" 2>&1 ) &
    pid_of[$name]=$!
    state[$name]=running
    in_use=$((in_use + booked[$name]))
  done
  running=0
  for name in "${names[@]}"; do
    [ "${state[$name]}" = running ] && running=1
  done
  if [ "$running" = 0 ]; then
    echo "signoff_steps: nothing runs and steps still wait: a cycle among their predecessors" >&2
    exit 2
  fi
  # wait for one step to end
  wait -n -p ended_pid
  status=$?
  for name in "${names[@]}"; do
    [ "${state[$name]}" = running ] && [ "${pid_of[$name]}" = "${ended_pid:-}" ] || continue
    state[$name]=ended
    in_use=$((in_use - booked[$name]))
    remaining=$((remaining - 1))
    if [ "$status" -ne 0 ]; then
      echo "$name" >> "$log_dir/failed"
      echo "-- $name ($(date +%H:%M)): failed"
    else
      echo "-- $name ($(date +%H:%M))"
    fi
    tail -3 "$log_dir/$name.make.log"
  done
done
