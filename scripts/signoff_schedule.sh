#!/bin/sh
# Release sign-off schedule
#
# The speed grade and the derivatives are built beside the base. Two sign-offs take up to about 37 GB, so at
# most two run at once: the base and revision 1 first, side by side, then the grade and each derivative in
# turn, as soon as a sign-off ends. A layout's slot is free once its sign-off command has ended, while its
# project checks go on, as long as no more than three layouts are at work. All need the base's final layout,
# which their frozen checks start from.
# Usage: signoff_schedule.sh OUT ECO GRADE DERIVATIVE..., from the project's root, with MAKE set.

set -u
out=$1
eco=$2
grade=$3
shift 3
derivatives="$*"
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

# Clear the marks that each layout's sign-off leaves when its command ends, and the logs of an earlier run,
# so that the summary reads only this run's
rm -f "$out/signoff.ended" "$out/$eco/signoff.ended" "$out/$grade/signoff.ended" \
  "$out/base.log" "$out/$eco.log" "$out/grade$grade.log" "$out/grade$grade.build.log"
for derivative in $derivatives; do
  rm -f "$out/$derivative/signoff.ended" "$out/$derivative.log" "$out/$derivative.build.log"
done

# Build the grade and the derivatives beside the base and revision 1
echo "signoff: building grade $grade and derivatives $derivatives beside the base, logs in $out/*.build.log"
$make_command GRADE="$grade" gds layout-picture report views > "$out/grade$grade.build.log" 2>&1 &
builds="$!:$grade"
for derivative in $derivatives; do
  $make_command GRADE="$derivative" gds layout-picture report views > "$out/$derivative.build.log" 2>&1 &
  builds="$builds $!:$derivative"
done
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
runs=""
if [ $base_build = 0 ]; then
  echo "signoff: base and $eco side by side, logs in $out/base.log and $out/$eco.log"
  $make_command signoff-layout > "$out/base.log" 2>&1 &
  base_run=$!
  runs="$base_run:$out/signoff.ended"
  sleep 60
  $make_command ECO="$eco" signoff-layout > "$out/$eco.log" 2>&1 &
  eco_run=$!
  runs="$runs $eco_run:$out/$eco/signoff.ended"
fi

# Wait until fewer than two of the started layouts have their sign-off command going and fewer than three
# are still at work, since a layout's own checks take about 4 GB beside the sign-offs
wait_for_slot() {
  while :; do
    going=0
    working=0
    for run in $runs; do
      pid=${run%%:*}
      mark=${run#*:}
      if kill -0 "$pid" 2>/dev/null; then
        working=$((working + 1))
        [ -f "$mark" ] || going=$((going + 1))
      fi
    done
    [ $going -lt 2 ] && [ $working -lt 3 ] && return
    sleep 20
  done
}

# Start the grade and then each derivative, each when a slot is free
statuses=""
layout_runs=""
for build in $builds; do
  pid=${build%%:*}
  name=${build#*:}
  wait "$pid"
  build_status=$?
  if [ "$name" = "$grade" ]; then
    log="grade$grade"
  else
    log="$name"
  fi
  tail -n 5 "$out/$log.build.log"
  echo "signoff: $log built with exit $build_status after $(elapsed)"
  if [ $base_build != 0 ] || [ $build_status != 0 ]; then
    statuses="$statuses $log:1"
    continue
  fi
  wait_for_slot
  echo "signoff: $log started after $(elapsed), log in $out/$log.log"
  $make_command GRADE="$name" signoff-layout > "$out/$log.log" 2>&1 &
  run=$!
  runs="$runs $run:$out/$name/signoff.ended"
  layout_runs="$layout_runs $run:$log"
  sleep 60
done
if [ $base_build = 0 ]; then
  wait $base_run
  base_status=$?
  wait $eco_run
  eco_status=$?
fi
for run in $layout_runs; do
  wait "${run%%:*}"
  statuses="$statuses ${run#*:}:$?"
done

# Summarize
for log in base "$eco" "grade$grade" $derivatives; do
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
summary="base exit $base_status, $eco exit $eco_status"
failed=$(( base_status != 0 || eco_status != 0 ))
for status in $statuses; do
  summary="$summary, ${status%%:*} exit ${status#*:}"
  [ "${status#*:}" = 0 ] || failed=1
done
echo "signoff: $summary, after $(elapsed)"
test -n "$peak" && test $failed = 0
