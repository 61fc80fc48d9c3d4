#!/bin/sh
# Usage: flow/release.sh COMMIT CHECKOUT BUILD LOGS
#
# A release run: make signoff of one commit in a clean checkout with an empty
# build folder, then the sign-off command with --release on every
# configuration on that same build, up to RELEASE_JOBS at a time. With
# RELEASE_COMBINED=1, make signoff runs each configuration once with both
# --record and --release instead, which halves the sign-off time. Every exit
# status goes into the logs, and the script fails if any part did.
set -u
commit=${1:?commit}
checkout=${2:?checkout folder}
build=${3:?build folder}
logs=${4:?log folder}
threads=${THREADS:-6}
jobs=${RELEASE_JOBS:-3}
cores=${RELEASE_CORES:-4}
origin=$(git rev-parse --show-toplevel)

# CHECKOUT AND EMPTY BUILD
test ! -e "$checkout" || { echo "release: $checkout exists"; exit 2; }
test ! -e "$build" || { echo "release: $build exists"; exit 2; }
git clone -q "$origin" "$checkout" || exit 2
git -C "$checkout" checkout -q "$commit" || exit 2
mkdir -p "$build" "$logs" || exit 2
ln -s "$build" "$checkout/build" || exit 2
cd "$checkout" || exit 2
echo "release: commit $(git rev-parse HEAD), build $build, $threads threads" | tee "$logs/release.log"

# RECORD RUN
start=$(date +%s)
combined=${RELEASE_COMBINED:-0}
flags=--record
test "$combined" != 1 || flags="--record --release"
make signoff THREADS="$threads" SIGNOFF_FLAGS="$flags" > "$logs/make_signoff.log" 2>&1
status=$?
echo "make signoff exit status $status after $(( $(date +%s) - start )) s" | tee -a "$logs/make_signoff.log" "$logs/release.log"

# RELEASE RUNS
if [ "$combined" = 1 ]; then
  grep -q '^make signoff exit status 0 ' "$logs/release.log" || status=1
  echo "release: every configuration ran with $flags in make signoff; exit status $status" | tee -a "$logs/release.log"
  exit $status
fi
configs=$(make -s --no-print-directory signoff-configs)
test -n "$configs" || { echo "release: no configurations" | tee -a "$logs/release.log"; exit 1; }
for config in $configs; do
  echo "$config"
done | xargs -P "$jobs" -I NAME sh -c '
  start=$(date +%s)
  signoff run signoff/NAME.toml -j '"$cores"' --release --out build/signoff/release_NAME > '"$logs"'/release_NAME.log 2>&1
  echo "NAME --release exit status $? after $(( $(date +%s) - start )) s"' | tee -a "$logs/release.log"

grep -q '^make signoff exit status 0 ' "$logs/release.log" || status=1
test "$(grep -c ' --release exit status 0 ' "$logs/release.log")" -eq "$(echo $configs | wc -w)" || status=1
echo "release: exit status $status" | tee -a "$logs/release.log"
exit $status
