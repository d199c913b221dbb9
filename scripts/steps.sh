# Steps that start in the background once the steps that they wait for have ended
#
# Sourced by scripts/ci.sh and scripts/release.sh, which set LOGS first.

# Wait until the named steps have ended, whatever their verdict
wait_for() {
  local name
  for name in "$@"; do
    while [ ! -f "$LOGS/$name.status" ]; do
      sleep 5
    done
  done
}

# Run one named step in the background once the steps named before -- have ended
#
# A step runs even when a step that it waits for failed, so that every check
# still reports; one whose inputs are missing then fails on its own.
step() {
  local name=$1
  local waits=()
  shift
  while [ "$1" != "--" ]; do
    waits+=("$1")
    shift
  done
  shift
  (
    wait_for "${waits[@]}"
    date +%s >"$LOGS/$name.start"
    echo "$STEPS_TAG: start $name ($(date +%T))"
    "$@" >"$LOGS/$name.log" 2>&1
    echo $? >"$LOGS/$name.status.new"
    mv "$LOGS/$name.status.new" "$LOGS/$name.status"
    if [ "$(cat "$LOGS/$name.status")" = 0 ]; then
      echo "$STEPS_TAG: PASS $name ($(date +%T))"
    else
      echo "$STEPS_TAG: FAIL $name ($(date +%T))"
    fi
  ) &
}

# Report each step's times in the order the steps started, then the last lines
# of each failure; exit status 0 only when every step passed
steps_report() {
  local start name began ended status passed total
  echo "$STEPS_TAG: step                    start     end        min:s  verdict"
  for start in "$LOGS"/*.start; do
    name=$(basename "$start" .start)
    began=$(cat "$start")
    ended=$(date -r "$LOGS/$name.status" +%s)
    printf '%s: %-22s  %s  %s  %4d:%02d  %s\n' "$STEPS_TAG" "$name" "$(date -d "@$began" +%T)" "$(date -d "@$ended" +%T)" \
      $(((ended - began) / 60)) $(((ended - began) % 60)) "$([ "$(cat "$LOGS/$name.status")" = 0 ] && echo PASS || echo FAIL)"
  done | sort -b -k3,3

  for status in "$LOGS"/*.status; do
    name=$(basename "$status" .status)
    if [ "$(cat "$status")" != 0 ]; then
      echo "$STEPS_TAG: FAIL $name (last lines of $LOGS/$name.log)"
      tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
    fi
  done

  passed=$(grep -lx 0 "$LOGS"/*.status | wc -l)
  total=$(ls "$LOGS"/*.status | wc -l)
  echo "$STEPS_TAG: $passed passed, $((total - passed)) failed"
  test "$passed" -eq "$total"
}
