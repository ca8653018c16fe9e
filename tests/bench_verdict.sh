#!/usr/bin/env bash
# Verdict on one bench log: bench_verdict.sh TEST LOG [LABEL [KEY]]
# The run must end on BENCH PASS, and a rate run, walk13 or a placement run
# (placement, or dropstall and backtoback alone) must print each of its figures with an integer
# value, even when listed. A run that
# tests/listed_misses.txt lists under 'bench KEY PREFIX' may fail only with
# errors whose message starts with PREFIX, and is then printed as a listed
# miss. A listed run that passes fails the verdict, so that its row is
# removed.
# A run given with a KEY of TEST@DEPTH comes from a bench built with its
# probes, which print a line for each renewal pass. Its pass figures must be
# there too, and a figure with a bound must stay within it, unless a row
# 'bench KEY FIGURE' lists it as a miss.
# A row whose fourth field is '<=N' bounds the miss it lists: the figure, or
# the first number after PREFIX in each listed error, must stay at or below
# N, so that a listed miss cannot grow unseen.
set -uo pipefail

test=${1:?usage: bench_verdict.sh TEST LOG [LABEL [KEY]]}
log=${2:?usage: bench_verdict.sh TEST LOG [LABEL [KEY]]}
label=${3:-$test}
key=${4:-$test}
misses=$(dirname "$0")/listed_misses.txt

# The simulator's own lines start with "- ", and the probes' renewal figures
# come after the verdict
last_line() {
  grep -v -e '^- ' -e '^FIGURE renew_' "$log" | tail -n 1
}

fail() {
  echo "bench $label: FAIL, $1"
  [ -f "$log" ] && grep -v '^- ' "$log" | grep -E 'BENCH (ERROR|FAIL)' | head -n 5
  exit 1
}

case $test in
  throughput) figures="cycles_per_pair throughput_cycles_per_pair full_phase_cycles_per_pair burst_phase_cycles_per_pair insert_cycles_at_tail_end" ;;
  full) figures="full_cycles_per_pair" ;;
  burst) figures="burst_cycles_per_pair port1_cycles_per_enqueue" ;;
  walk13) figures="longest_walk_cycles_port0 longest_placement_cycles backlog_drops" ;;
  dropstall|backtoback|placement) figures="late_placements worst_placement_lateness" ;;
  *) figures="" ;;
esac

# Renewal pass figures of the probes
# They are worked out here from the probes' line for each pass, because a
# failing run stops before the probes print their own figures. The plan's
# bound of 800 cycles a pass over a full tail holds for a port at its rate,
# so it is checked on the longest pass from a tail at least 90% full. The
# burst run never fills a tail that far, and there the longest pass from
# any tail is held to the bound, since a shorter tail takes less. The walk13
# run takes slots from the pass and gets no bound. The throughput run's
# marker check (its last phase, from the line 'renewal: markers from cycle
# N') loads the pass with two inserts and two dequeues a walk, and its
# passes that start after that line are held to the bound on their own.
bounds=""
renew=""
if [[ $key == *@* ]]; then
  depth=${key#*@}
  [[ $depth =~ ^[0-9]+$ ]] || fail "no HEAD_DEPTH in the key $key"
  renew=$(awk -v full=$((256 - depth)) '
    $1 == "renewal:" && $2 == "markers" && $3 == "from" && $4 == "cycle" { markers = 1; marker_start = $5 }
    $1 == "renew:" && $2 == "port" && $4 == "pass" && $5 == "of" {
      port = $3; cycles = $6; tail = $12
      if (markers && $19 - cycles >= marker_start && 10 * tail >= 9 * full) {
        marker_passes++
        if (cycles > marker_longest) marker_longest = cycles
      }
      passes[port]++
      if (cycles > longest[port]) { longest[port] = cycles; longest_tail[port] = tail }
      if (cycles > any_longest) any_longest = cycles
      any++
      if (10 * tail >= 9 * full) {
        full_passes++
        if (cycles > full_longest) { full_longest = cycles; full_tail = tail }
      }
      if (2 * tail >= full) {
        scaled_passes++
        scaled = int((cycles * full + tail - 1) / tail)
        if (scaled > scaled_longest) scaled_longest = scaled
      }
    }
    $1 == "renew:" && $2 == "port" && $4 == "pass" && $5 == "aborted" { aborts[$3]++ }
    $1 == "arbiter:" && $2 == "port" && $4 == "granted" && $13 == "cache" && $15 == "entries" && $16 == "short" {
      if ($14 !~ /^[0-9]+$/) { print "unparsed " $0; exit 1 }
      if ($14 > shortfall) shortfall = $14
    }
    END {
      printf "arbiter_cache_shortfall %d\n", shortfall
      for (port = 0; port < 4; port++) {
        printf "renew_passes_port%d %d\n", port, passes[port]
        printf "renew_aborts_port%d %d\n", port, aborts[port]
        printf "renew_longest_cycles_port%d %d\n", port, longest[port]
        printf "renew_longest_tail_port%d %d\n", port, longest_tail[port]
      }
      if (any) printf "renew_longest_pass_cycles %d\n", any_longest
      printf "renew_full_passes %d\n", full_passes
      if (full_passes) {
        printf "renew_longest_full_pass_cycles %d\n", full_longest
        printf "renew_longest_full_pass_tail %d\n", full_tail
      }
      if (markers) printf "renew_marker_passes %d\n", marker_passes
      if (marker_passes) printf "renew_longest_marker_pass_cycles %d\n", marker_longest
      printf "renew_scaled_passes %d\n", scaled_passes
      if (scaled_passes) printf "renew_longest_scaled_cycles %d\n", scaled_longest
    }' "$log")
  [ $? -eq 0 ] && ! echo "$renew" | grep -q '^unparsed' || fail "probe line not understood: $(echo "$renew" | grep '^unparsed' | head -n 1)"
  for port in 0 1 2 3; do
    figures="$figures renew_passes_port$port renew_aborts_port$port renew_longest_cycles_port$port renew_longest_tail_port$port"
  done
  figures="$figures arbiter_cache_shortfall"
  bounds="arbiter_cache_shortfall:0"
  case $test in
    throughput)
      figures="$figures renew_full_passes renew_longest_full_pass_cycles renew_longest_full_pass_tail"
      figures="$figures renew_marker_passes renew_longest_marker_pass_cycles"
      bounds="$bounds renew_longest_full_pass_cycles:800 renew_longest_marker_pass_cycles:800" ;;
    full)
      figures="$figures renew_full_passes renew_longest_full_pass_cycles renew_longest_full_pass_tail"
      bounds="$bounds renew_longest_full_pass_cycles:800" ;;
    burst)
      figures="$figures renew_longest_pass_cycles"
      bounds="$bounds renew_longest_pass_cycles:800" ;;
    walk13) figures="$figures renew_longest_pass_cycles renew_scaled_passes renew_longest_scaled_cycles" ;;
  esac
fi

bound_names=" "
for entry in $bounds; do
  bound_names="$bound_names${entry%%:*} "
done
listed=$(awk -v key="$key" -v skip="$bound_names" \
  '$1 == "bench" && $2 == key && !index(skip, " " $3 " ") { print $3; exit }' "$misses")
listed_limit=$(awk -v key="$key" -v skip="$bound_names" \
  '$1 == "bench" && $2 == key && !index(skip, " " $3 " ") { print $4; exit }' "$misses")

[ -s "$log" ] || fail "no log at $log"

shown=""
for figure in $figures; do
  if [[ $figure == renew_* || $figure == arbiter_* ]]; then
    values=$(echo "$renew" | grep -E "^$figure " | cut -d' ' -f2-)
  else
    values=$(grep -E "^FIGURE $figure " "$log" | cut -d' ' -f3-)
  fi
  [ -n "$values" ] || fail "figure $figure missing"
  # The placement run holds two tests, each of which prints its figures
  # once; the larger value stands for the run
  printed=1
  [ "$test" = placement ] && [[ $figure != renew_* && $figure != arbiter_* ]] && printed=2
  [ "$(echo "$values" | wc -l)" -eq $printed ] || fail "figure $figure printed $(echo "$values" | wc -l) times, expected $printed"
  for value in $values; do
    [[ $value =~ ^[0-9]+$ ]] || fail "figure $figure is not a number: $value"
  done
  values=$(echo "$values" | sort -n | tail -1)
  shown="$shown $figure $values"
done

# The probes' own figures, printed when the run ends normally, must agree
while read -r figure value; do
  printed=$(grep -E "^FIGURE $figure " "$log" | cut -d' ' -f3-)
  [ -z "$printed" ] || [ "$printed" = "$value" ] || fail "figure $figure is $value from the passes, but the probes print $printed"
done <<< "$renew"

# Bounds
over=""
for entry in $bounds; do
  figure=${entry%%:*}
  bound=${entry#*:}
  value=$(echo "$renew" | grep -E "^$figure " | cut -d' ' -f2)
  row=$(awk -v key="$key" -v figure="$figure" '$1 == "bench" && $2 == key && $3 == figure { print; exit }' "$misses")
  if [ "$value" -gt "$bound" ]; then
    [ -n "$row" ] || fail "figure $figure is $value, over the bound of $bound"
    limit=$(echo "$row" | awk '{ print $4 }')
    if [[ $limit == "<="* ]]; then
      [[ ${limit#<=} =~ ^[0-9]+$ ]] || fail "listed miss of $figure has a bound that is not a number: $limit"
      [ "$value" -le "${limit#<=}" ] || fail "figure $figure is $value, over the ${limit#<=} that tests/listed_misses.txt allows it"
      over="$over, $figure $value over the bound of $bound (listed, at most ${limit#<=})"
    else
      over="$over, $figure $value over the bound of $bound"
    fi
  else
    [ -z "$row" ] || fail "figure $figure is listed as a miss in tests/listed_misses.txt, but it is $value, within the bound of $bound"
  fi
done

if [ -n "$listed" ]; then
  [ "$(last_line)" != "BENCH PASS" ] || fail "listed as a miss in tests/listed_misses.txt, but it passes"
  errors=$(grep -c 'BENCH ERROR' "$log")
  matching=$(grep 'BENCH ERROR' "$log" | sed 's/^.*, cycle [0-9]*: //' | grep -c "^$listed")
  [ "$errors" -gt 0 ] && [ "$errors" -eq "$matching" ] || fail "listed as a miss on '$listed' errors only, but it fails otherwise"
  if [[ $listed_limit == "<="* ]]; then
    [[ ${listed_limit#<=} =~ ^[0-9]+$ ]] || fail "listed miss on '$listed' has a bound that is not a number: $listed_limit"
    while read -r message; do
      number=$(echo "${message#"$listed"}" | grep -oE '[0-9]+' | head -n 1)
      [ -n "$number" ] || fail "listed miss on '$listed' is bounded, but its error has no number: $message"
      [ "$number" -le "${listed_limit#<=}" ] || fail "listed miss on '$listed' at $number, over the ${listed_limit#<=} that tests/listed_misses.txt allows: $message"
    done < <(grep 'BENCH ERROR' "$log" | sed 's/^.*, cycle [0-9]*: //')
  fi
  echo "bench $label: listed miss${shown:+ (${shown# })}, $(grep 'BENCH ERROR' "$log" | sed 's/^.*, cycle [0-9]*: //' | head -n 1)$over"
  exit 0
fi
[ "$(last_line)" = "BENCH PASS" ] || fail "the log does not end on BENCH PASS"
! grep -q 'BENCH FAIL' "$log" || fail "the log holds BENCH FAIL"

if [ -n "$over" ]; then
  echo "bench $label: listed miss${shown:+ (${shown# })}${over}"
else
  echo "bench $label: pass${shown:+ (${shown# })}"
fi
