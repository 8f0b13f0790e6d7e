#!/bin/sh
# Release sign-off schedule
#
# The speed grade and the compact derivative are built beside the base. Two sign-offs take up to about 37 GB,
# so at most two run at once: the base and revision 1 first, side by side, then the grade and the derivative,
# each as soon as a sign-off ends. Both need the base's final layout, which their frozen checks start from.
# Usage: signoff_schedule.sh OUT ECO GRADE DERIVATIVE, from the project's root, with MAKE set.

set -u
out=$1
eco=$2
grade=$3
derivative=$4
make_command="${MAKE:-make} --no-print-directory"
mkdir -p "$out"
start=$(date +%s)

# Sample the memory in use every 10 s
: > "$out/memory.log"
( while :; do
    echo "$(date +%s) $(awk '/^MemTotal:/ { total = $2 } /^MemAvailable:/ { free = $2 } END { print int((total - free) / 1024) }' /proc/meminfo)"
    sleep 10
  done >> "$out/memory.log" ) &
sampler=$!
trap 'kill $sampler 2>/dev/null' EXIT

elapsed() {
  echo "$(( ($(date +%s) - start) / 60 )) min"
}

# Build the grade and the derivative beside the base and revision 1
echo "signoff: building grade $grade and derivative $derivative beside the base, logs in $out/*.build.log"
$make_command GRADE="$grade" gds layout-picture report views > "$out/grade$grade.build.log" 2>&1 &
grade_build=$!
$make_command GRADE="$derivative" gds layout-picture report views > "$out/$derivative.build.log" 2>&1 &
derivative_build=$!
$make_command gds layout-picture report views
base_build=$?
if [ $base_build = 0 ]; then
  $make_command ECO="$eco" gds layout-picture views eco-synth
  base_build=$?
fi
echo "signoff: base and $eco built with exit $base_build after $(elapsed)"

# Sign off the base and revision 1 side by side
base_status=1
eco_status=1
if [ $base_build = 0 ]; then
  echo "signoff: base and $eco side by side, logs in $out/base.log and $out/$eco.log"
  $make_command signoff-layout > "$out/base.log" 2>&1 &
  base_run=$!
  sleep 60
  $make_command ECO="$eco" signoff-layout > "$out/$eco.log" 2>&1 &
  eco_run=$!
fi

wait $grade_build
grade_build_status=$?
tail -n 5 "$out/grade$grade.build.log"
echo "signoff: grade $grade built with exit $grade_build_status after $(elapsed)"
wait $derivative_build
derivative_build_status=$?
tail -n 5 "$out/$derivative.build.log"
echo "signoff: derivative $derivative built with exit $derivative_build_status after $(elapsed)"

# Wait until fewer than two of the listed runs go on
wait_for_slot() {
  while :; do
    running=0
    for pid in "$@"; do
      kill -0 "$pid" 2>/dev/null && running=$((running + 1))
    done
    [ $running -lt 2 ] && return
    sleep 20
  done
}

# Start the grade and then the derivative, each when a sign-off ends
grade_status=1
derivative_status=1
grade_run=
derivative_run=
if [ $base_build = 0 ]; then
  if [ $grade_build_status = 0 ]; then
    wait_for_slot $base_run $eco_run
    echo "signoff: grade $grade started after $(elapsed), log in $out/grade$grade.log"
    $make_command GRADE="$grade" signoff-layout > "$out/grade$grade.log" 2>&1 &
    grade_run=$!
  fi
  if [ $derivative_build_status = 0 ]; then
    sleep 60
    wait_for_slot $base_run $eco_run $grade_run
    echo "signoff: derivative $derivative started after $(elapsed), log in $out/$derivative.log"
    $make_command GRADE="$derivative" signoff-layout > "$out/$derivative.log" 2>&1 &
    derivative_run=$!
  fi
  wait $base_run
  base_status=$?
  wait $eco_run
  eco_status=$?
  if [ -n "$grade_run" ]; then
    wait $grade_run
    grade_status=$?
  fi
  if [ -n "$derivative_run" ]; then
    wait $derivative_run
    derivative_status=$?
  fi
fi

# Summarize
for log in base "$eco" "grade$grade" "$derivative"; do
  echo "signoff: $log"
  if [ -f "$out/$log.log" ]; then
    grep -E '^SIGNOFF |^signoff-layout: ' "$out/$log.log" | sed 's/^/  /'
  else
    echo "  not run"
  fi
done
kill $sampler 2>/dev/null
peak=$(sort -k2 -n "$out/memory.log" | tail -n 1 | cut -d' ' -f2)
echo "signoff: peak memory in use ${peak:-unknown} MB of $(awk '/^MemTotal:/ { print int($2 / 1024) }' /proc/meminfo) MB, sampled every 10 s"
echo "signoff: base exit $base_status, $eco exit $eco_status, grade $grade exit $grade_status, derivative $derivative exit $derivative_status, after $(elapsed)"
test -n "$peak" && test $base_status = 0 && test $eco_status = 0 && test $grade_status = 0 && test $derivative_status = 0
