#!/bin/bash
# Usage: flow/release.sh COMMIT CHECKOUT BUILD LOGS
#
# A release run: make signoff of one commit in a clean checkout with an empty
# build folder (every configuration with --record, then the own checks), and
# beside it the sign-off command with --release on every configuration on
# that same build, from a second checkout of the same commit that shares the
# build folder. A --release run compares its figures with the committed
# record (runs/signoff.csv of the commit), which the command requires to come
# from a run of its own, so --record and --release cannot be one run. The
# --release runs of the lanes wait until the make's build has ended, which
# the make shows by making its sign-off log folder in the empty build; a
# top's waits until the make's record run of its lane has ended, since the
# top reads that run's report.
# Up to RELEASE_JOBS --release runs go at a time with RELEASE_CORES each.
# Every exit status goes into the logs, and the script fails if any part did.
set -u
commit=${1:?commit}
checkout=${2:?checkout folder}
build=${3:?build folder}
logs=${4:?log folder}
threads=${THREADS:-6}
jobs=${RELEASE_JOBS:-2}
cores=${RELEASE_CORES:-3}
origin=$(git rev-parse --show-toplevel)
second="$checkout.release"

# CHECKOUTS AND EMPTY BUILD
for folder in "$checkout" "$second" "$build"; do
  test ! -e "$folder" || { echo "release: $folder exists"; exit 2; }
done
for folder in "$checkout" "$second"; do
  git clone -q "$origin" "$folder" || exit 2
  git -C "$folder" checkout -q "$commit" || exit 2
  ln -s "$build" "$folder/build" || exit 2
done
mkdir -p "$build" "$logs" || exit 2
echo "release: commit $(git -C "$checkout" rev-parse HEAD), build $build, $threads threads" | tee "$logs/release.log"

# RECORD RUN
start=$(date +%s)
(
  cd "$checkout" || exit 2
  make signoff THREADS="$threads" > "$logs/make_signoff.log" 2>&1
  status=$?
  echo "make signoff exit status $status after $(( $(date +%s) - start )) s" | tee -a "$logs/make_signoff.log" >> "$logs/release.log"
) &
record=$!

# RELEASE RUNS
cd "$second" || exit 2
signoff_logs="$checkout/build/signoff/logs"
status_log="$signoff_logs/status.log"
configs=$(make -s --no-print-directory signoff-configs)
test -n "$configs" || { echo "release: no configurations" | tee -a "$logs/release.log"; exit 1; }
lanes=$(printf '%s\n' $configs | grep -v '^calcite_rdr')
tops=$(printf '%s\n' $configs | grep '^calcite_rdr')
lane_of() {
  case $1 in
    calcite_rdr_1200*) echo rdr_lane_1200 ;;
    calcite_rdr_change) echo rdr_lane_change ;;
    *) echo rdr_lane ;;
  esac
}
# The make empties its status log before its first sign-off run: a line
# counts only once the log is newer than the start of this script.
recorded() {
  test -f "$status_log" && test "$(stat -c %Y "$status_log")" -ge "$start" \
    && grep -q "^$1 exit status" "$status_log"
}
# The build folder was empty at the start, so the log folder is the make's.
built() {
  test -d "$signoff_logs"
}
pids=()
for config in $lanes $tops; do
  case $config in
    calcite_rdr*) until recorded "$(lane_of "$config")"; do
      kill -0 $record 2>/dev/null || break; sleep 30; done ;;
    *) until built; do
      kill -0 $record 2>/dev/null || break; sleep 30; done ;;
  esac
  while test "$(jobs -rp | grep -vc "^$record\$")" -ge "$jobs"; do sleep 30; done
  (
    begin=$(date +%s)
    signoff run "signoff/$config.toml" -j "$cores" --release --out "build/signoff/release_$config" > "$logs/release_$config.log" 2>&1
    echo "$config --release exit status $? after $(( $(date +%s) - begin )) s: $(tail -1 "$logs/release_$config.log")" >> "$logs/release.log"
  ) &
  pids+=($!)
done
wait $record
for pid in "${pids[@]}"; do wait "$pid"; done

status=0
grep -q '^make signoff exit status 0 ' "$logs/release.log" || status=1
test "$(grep -c ' --release exit status 0 ' "$logs/release.log")" -eq "$(echo $configs | wc -w)" || status=1
echo "release: exit status $status" | tee -a "$logs/release.log"
exit $status
