#!/bin/sh
# Release sign-off schedule
#
# The speed grade is built beside the base. Two sign-offs take up to about 35 GB, so the base and revision 1
# are signed off side by side and the grade starts when the first of them ends: at most two run at once.
# Usage: signoff_schedule.sh OUT ECO GRADE, from the project's root, with MAKE set.

set -u
out=$1
eco=$2
grade=$3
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

# Build the grade beside the base and revision 1
echo "signoff: building grade $grade beside the base, log in $out/grade$grade.build.log"
$make_command GRADE="$grade" gds layout-picture report views > "$out/grade$grade.build.log" 2>&1 &
grade_build=$!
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

# Start the grade when the first of the other two ends; its frozen check and abstract compare need the base
grade_status=1
if [ $base_build = 0 ]; then
  while kill -0 $base_run 2>/dev/null && kill -0 $eco_run 2>/dev/null; do
    sleep 20
  done
fi
if [ $grade_build_status = 0 ] && [ $base_build = 0 ]; then
  echo "signoff: grade $grade started after $(elapsed), log in $out/grade$grade.log"
  $make_command GRADE="$grade" signoff-layout > "$out/grade$grade.log" 2>&1
  grade_status=$?
fi
if [ $base_build = 0 ]; then
  wait $base_run
  base_status=$?
  wait $eco_run
  eco_status=$?
fi

# Summarize
for log in base "$eco" "grade$grade"; do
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
echo "signoff: base exit $base_status, $eco exit $eco_status, grade $grade exit $grade_status, after $(elapsed)"
test -n "$peak" && test $base_status = 0 && test $eco_status = 0 && test $grade_status = 0
