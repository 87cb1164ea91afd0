#!/usr/bin/env bash
# usage: tests/run_all.sh [SUITE...]
# tests/suites.txt lists NAME CORES AFTER COMMAND. A suite starts once every
# suite named in AFTER (comma separated, - for none) has finished and its cores
# fit in TEST_CORES beside the suites already running. CORES is given for a
# machine of 15 and scaled to TEST_CORES (the machine's count by default).
# A suite named in tests/known_misses.txt is reported as a known miss when it
# fails, and flagged when it passes so that the list can be corrected. Written
# SUITE:STEP,STEP, the miss covers only those steps: the suite must fail, and
# every step that its log reports as `FAIL  STEP` must be one of them.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/test-logs
mkdir -p "$log_dir"
rm -f "$log_dir"/*.pass

total_cores=${TEST_CORES:-$(nproc)}
reference_cores=15
export TEST_CORES=$total_cores

# one engine build for every suite that compiles it, the trunk flow's included
export CARGO_TARGET_DIR=$PWD/build/engine

# a pristine checkout lets the planted-fault runner reuse a suite's pass as its clean-copy check
commit=
if [[ -z $(git status --porcelain --ignored 2>/dev/null | grep -v -e '^!! build/\?$' -e '__pycache__/$') ]]; then
  commit=$(git rev-parse HEAD 2>/dev/null)
fi

declare -A known known_steps
while read -r name reason; do
  [[ -z $name || $name == \#* ]] && continue
  if [[ $name == *:* ]]; then
    known_steps[${name%%:*}]=${name#*:}
    name=${name%%:*}
  fi
  known[$name]=$reason
done <tests/known_misses.txt

# failing steps of a suite's log that its listed miss does not cover, or the
# word `none` when the log names no failing step
unlisted_steps() {
  local name=$1 steps found=0 extra=()
  steps=",${known_steps[$name]},"
  while read -r step; do
    found=1
    [[ $steps == *",$step,"* ]] || extra+=("$step")
  done < <(grep -oE '^FAIL  [A-Za-z0-9_.-]+' "$log_dir/$name.log" | awk '{print $2}' | sort -u)
  if [[ $found -eq 0 ]]; then
    echo none
  else
    echo "${extra[*]}"
  fi
}

declare -A cores after command outcome pid_of began
order=()
while read -r name share needs text; do
  [[ -z $name || $name == \#* ]] && continue
  if [[ $# -gt 0 && ! " $* " == *" $name "* ]]; then
    continue
  fi
  if [[ -z $text || ! $share =~ ^[0-9]+$ ]]; then
    echo "run_all: bad line for suite $name in tests/suites.txt" >&2
    exit 2
  fi
  share=$(( (2 * share * total_cores + reference_cores) / (2 * reference_cores) ))
  cores[$name]=$(( share < 1 ? 1 : share > total_cores ? total_cores : share ))
  after[$name]=${needs//,/ }
  [[ $needs == - ]] && after[$name]=
  command[$name]=$text
  outcome[$name]=pending
  order+=("$name")
done <tests/suites.txt

for name in "${order[@]}"; do
  for need in ${after[$name]}; do
    [[ -n ${command[$need]:-} ]] && continue
    [[ $# -gt 0 ]] && continue
    echo "run_all: suite $name comes after $need, which tests/suites.txt does not list" >&2
    exit 2
  done
done

passed=0
failed=0
missed=0
failures=()
used=0
running=0
run_start=$SECONDS

# outcome of a finished suite: pass, fail or miss
finish() {
  local name=$1 status=$2 seconds=$3 summary
  summary=$(grep -E '^([A-Za-z]+: )?[0-9]+ passed, [0-9]+ failed' "$log_dir/$name.log" | tail -1)
  # a miss limited to steps covers no other failing step
  local extra=
  if [[ $status -ne 0 && -n ${known_steps[$name]:-} ]]; then
    extra=$(unlisted_steps "$name")
  fi
  if [[ -n $extra ]]; then
    failed=$((failed + 1))
    outcome[$name]=fail
    failures+=("$name")
    if [[ $extra == none ]]; then
      extra="its log names no failing step"
    else
      extra="failed steps $extra"
    fi
    echo "FAIL        $name (${seconds}s) $summary; $extra, beyond its listed miss (${known_steps[$name]}), log in $log_dir/$name.log"
    tail -20 "$log_dir/$name.log" | sed 's/^/    /'
  # a suite that could not run is a failure, whatever its listed miss
  elif [[ -n ${known[$name]:-} && ${outcome[$name]} != blocked ]]; then
    if [[ $status -ne 0 ]]; then
      missed=$((missed + 1))
      outcome[$name]=miss
      echo "known miss  $name (${seconds}s) ${summary:+[$summary] }${known[$name]}"
    else
      passed=$((passed + 1))
      outcome[$name]=pass
      echo "UNEXPECTED  $name (${seconds}s) passed but is listed in tests/known_misses.txt: take it off the list"
    fi
  elif [[ $status -eq 0 ]]; then
    passed=$((passed + 1))
    outcome[$name]=pass
    echo "pass        $name (${seconds}s) $summary"
  else
    failed=$((failed + 1))
    outcome[$name]=fail
    failures+=("$name")
    echo "FAIL        $name (${seconds}s) $summary, log in $log_dir/$name.log"
    tail -20 "$log_dir/$name.log" | sed 's/^/    /'
  fi
  if [[ ${outcome[$name]} == pass && -n $commit ]]; then
    printf '%s\t%s\n' "$commit" "${command[$name]}" >"$log_dir/$name.pass"
  fi
}

launch() {
  local name=$1
  began[$name]=$SECONDS
  SUITE_CORES=${cores[$name]} bash -c "${command[$name]}" </dev/null >"$log_dir/$name.log" 2>&1 &
  pid_of[$!]=$name
  used=$((used + cores[$name]))
  running=$((running + 1))
  outcome[$name]=running
}

pending=("${order[@]}")
while [[ ${#pending[@]} -gt 0 || $running -gt 0 ]]; do
  waiting=()
  for name in "${pending[@]}"; do
    ready=1
    blocked=
    for need in ${after[$name]}; do
      case ${outcome[$need]:-absent} in
        absent | pass | miss) ;;
        fail) blocked=$need ;;
        *) ready=0 ;;
      esac
    done
    if [[ -n $blocked && $ready -eq 1 ]]; then
      echo "not run: $name needs $blocked, which failed" >"$log_dir/$name.log"
      outcome[$name]=blocked
      finish "$name" 1 0
    elif [[ $ready -eq 1 && ( $running -eq 0 || $((used + cores[$name])) -le $total_cores ) ]]; then
      launch "$name"
    else
      waiting+=("$name")
    fi
  done
  if [[ $running -eq 0 && ${#waiting[@]} -eq ${#pending[@]} && ${#pending[@]} -gt 0 ]]; then
    echo "run_all: the suites ${pending[*]} wait for each other in tests/suites.txt" >&2
    exit 2
  fi
  pending=("${waiting[@]}")
  [[ $running -eq 0 ]] && continue

  done_pid=
  wait -n -p done_pid
  status=$?
  if [[ -z $done_pid ]]; then
    echo "run_all: lost track of the running suites" >&2
    exit 2
  fi
  name=${pid_of[$done_pid]}
  used=$((used - cores[$name]))
  running=$((running - 1))
  finish "$name" "$status" $((SECONDS - began[$name]))
done

echo "known misses: $missed"
echo "suites: $passed passed, $failed failed in $((SECONDS - run_start))s on $total_cores cores"
[[ $failed -eq 0 ]]
