#!/usr/bin/env bash
# Both levels at both revisions from the committed files: layouts, sign-off, own checks, hand-off views.
# Steps run side by side where their inputs allow, at thread counts that together stay within 15 cores
# and the memory of two detailed routes. Every step logs to build/signoff_all/STEP.log and its wall time
# to build/signoff_all/times.txt. SIGNOFF_RECORD=1 adds --record to the four sign-off runs.
set -u
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
times=$out/times.txt
results=$out/results.txt
: > "$times"
: > "$results"
record=""
if [ "${SIGNOFF_RECORD:-0}" = 1 ]; then
  record=--record
fi

# step NAME COMMAND...: run, log, time; the status is kept in $out/NAME.rc
step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=0
  "$@" > "$out/$name.log" 2>&1 || status=$?
  echo "$status" > "$out/$name.rc"
  printf '%-24s %6d s  exit %d\n' "$name" $((SECONDS - start)) "$status" >> "$times"
  return "$status"
}

ok() {
  [ -f "$out/$1.rc" ] && [ "$(cat "$out/$1.rc")" = 0 ]
}

# a sign-off run: its verdict line, or the reason it did not run
signoff_step() {
  local name=$1 config=$2 threads=$3
  step "$name" signoff run -j "$threads" "signoff/$config.toml" $record --out "build/signoff/$config"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$out/$name.log" | tail -1)
  echo "${verdict:-SIGNOFF ERROR $config: no verdict, see $out/$name.log}" >> "$results"
}

# an own check: PASS or FAIL with its log
check_step() {
  local name=$1
  shift
  if step "$name" "$@"; then
    echo "PASS $name" >> "$results"
  else
    echo "FAIL $name, see $out/$name.log" >> "$results"
  fi
}

# wait_for NAME: until step NAME has ended, whatever its status
wait_for() {
  until [ -f "$out/$1.rc" ]; do
    sleep 20
  done
}

# Each branch starts as soon as its inputs exist, so that the two long sign-off runs of the clusters
# overlap. A cluster's sign-off reads its partition's sign-off folder (levels), which a partition sign-off
# empties when it starts: in run signoff-all-4 levels failed where the two ran at once. A cluster sign-off
# therefore starts once its partition's sign-off has ended. The two flat timing steps take turns (flock):
# each runs five sessions of about 6 GB, and in run signoff-all-5 the kernel killed two of revision B's
# sessions while both steps ran at once. Thread counts: partition B 4, cluster A 8, partition sign-offs
# 3 each, cluster sign-offs 6 each, cluster B 4; at most 15 run at once but for the few minutes of an
# equivalence run.
rm -f "$out"/*.rc

# revision A of the partition, and the cluster's synthesis, which takes the partitions as black boxes
step partition make all &
step cluster-synth make synth-cluster &
wait

if ok partition; then
  # revision B of the partition, its sign-off and its rounds' equivalence
  (
    step partition-b make partition-b
    if ok partition-b; then
      signoff_step signoff-partition-b pcv_partition_b 3 &
      check_step partition-b-equiv make partition-b-equiv &
      wait
    fi
  ) &

  # partition A's sign-off, then the own checks that read partition A alone
  (
    signoff_step signoff-partition pcv_partition 3
    check_step reset-xcheck make reset-xcheck
    check_step scan-shift make scan-shift
    check_step check-floorplan make check-floorplan
  ) &

  # cluster A, its sign-off, flat timing and chains; then cluster B on partition B's views
  if ok cluster-synth; then
    (
      step cluster make cluster-gds CLUSTER_THREADS=8
      if ok cluster; then
        (
          wait_for signoff-partition
          signoff_step signoff-cluster pcv_cluster 6
          if ok signoff-partition && ok signoff-cluster; then
            check_step flat-timing flock "$out/flat.lock" make flat-timing
          fi
          check_step scan-shift-cluster make scan-shift-cluster
        ) &
        wait_for partition-b
        if ok partition-b; then
          # Revision A's cluster stamps are written in a folder of their own, so that this goal leaves them alone.
          step cluster-b make cluster-b CLUSTER_BUILD=build/pcv_cluster_b/a_stamps
          if ok cluster-b; then
            check_step cluster-b-equiv make cluster-b-equiv CLUSTER_BUILD=build/pcv_cluster_b/a_stamps &
            (
              wait_for signoff-partition-b
              signoff_step signoff-cluster-b pcv_cluster_b 6
              if ok signoff-partition-b && ok signoff-cluster-b; then
                check_step flat-timing-b flock "$out/flat.lock" make cluster-b-flat-timing CLUSTER_BUILD=build/pcv_cluster_b/a_stamps
              fi
              check_step scan-shift-cluster-b make cluster-b-scan-shift CLUSTER_BUILD=build/pcv_cluster_b/a_stamps
            ) &
          fi
        fi
        wait
      fi
    ) &
  fi
  wait
fi

# own checks on all four layouts, and the hand-off views of both levels and revisions
if ok partition && ok partition-b && ok cluster && ok cluster-b; then
  check_step clock-report make clock-report
  check_step clock-report-cases make clock-report-cases
  check_step targets make targets
  check_step targets-cases make targets-cases
  check_step handoff make --jobs=4 handoff
fi

# every step that should have run and did not
for name in partition cluster-synth partition-b cluster cluster-b; do
  [ -f "$out/$name.rc" ] || echo "FAIL $name: not run, since a step before it failed" >> "$results"
done
for name in signoff-partition signoff-partition-b signoff-cluster signoff-cluster-b; do
  [ -f "$out/$name.rc" ] || echo "SIGNOFF ERROR ${name#signoff-}: not run, since a step before it failed" >> "$results"
done
for name in partition-b-equiv cluster-b-equiv reset-xcheck scan-shift check-floorplan flat-timing flat-timing-b \
    scan-shift-cluster scan-shift-cluster-b clock-report clock-report-cases targets targets-cases handoff; do
  [ -f "$out/$name.rc" ] || echo "FAIL $name: not run, since a step before it failed" >> "$results"
done
for name in partition cluster-synth partition-b cluster cluster-b; do
  if [ -f "$out/$name.rc" ] && ! ok "$name"; then
    echo "FAIL $name, see $out/$name.log" >> "$results"
  fi
done

echo "wall time by step:"
cat "$times"
echo "results:"
cat "$results"
! grep -qvE '^(SIGNOFF PASS|PASS) ' "$results"
