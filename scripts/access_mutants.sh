#!/usr/bin/env bash
# scripts/access_mutants.sh LIST SOURCES OUT MODELS..
# A line of LIST holds a mutant's name, the file of SOURCES it edits, the bench runs that
# must each fail on it (comma-separated) and a sed edit.
set -uo pipefail
list=$1 sources=${2%/} out=$3
shift 3
bench_sim=${BENCH_SIM:-tools/bench_sim.sh}

fail() {
  echo "FAIL access mutants: $*"
  exit 1
}

[ -f "$list" ] || fail "no list $list"
[ -f "$sources/design.json" ] || fail "no patched copy at $sources"
rm -rf "$out"
mkdir -p "$out"

# RTL and bench files of the copy, in the order of its design file
read -r -a rtl < <(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$sources/design.json") \
  || fail "cannot read $sources/design.json"
read -r -a bench < <(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['bench']['files']))" "$sources/design.json") \
  || fail "cannot read $sources/design.json"

# runs one bench run on the RTL in folder $1; prints the first failing line when it fails
run_bench() {
  local folder=$1 run=$2 files=() name
  shift 2
  for name in "${rtl[@]}"; do files+=("$folder/$name"); done
  for name in "${bench[@]}"; do files+=("$sources/$name"); done
  "$bench_sim" "$folder" "$run" "$@" "${files[@]}" "+cases=$sources/tests/cases/" > /dev/null 2>&1 && return 0
  grep -m 1 -E '^ERROR|BENCH FAIL' "$folder/$run.log" || echo "no verdict in $folder/$run.log"
  return 1
}

copy_rtl() {
  local name
  mkdir -p "$1/rtl"
  for name in "${rtl[@]}"; do cp "$sources/$name" "$1/$name" || fail "no $sources/$name"; done
}

mutants=0
survivors=0
declare -A controlled
while read -r name file runs edit; do
  case $name in ''|'#'*) continue ;; esac
  [ -n "$edit" ] || fail "line of $name has no sed edit"
  folder=$out/$name
  copy_rtl "$folder"
  sed -e "$edit" "$sources/$file" > "$folder/$file" || fail "$name: sed edit does not run"
  if cmp -s "$sources/$file" "$folder/$file"; then
    fail "$name: the sed edit changes nothing in $file"
  fi

  # every run must pass without the mutant, or its failure shows nothing
  for run in ${runs//,/ }; do
    [ -n "${controlled[$run]:-}" ] && continue
    copy_rtl "$out/control"
    line=$(run_bench "$out/control" "$run" "$@") || fail "test=$run fails without a mutant: $line"
    controlled[$run]=1
    echo "control test=$run passes"
  done

  survived=
  for run in ${runs//,/ }; do
    if line=$(run_bench "$folder" "$run" "$@"); then
      echo "FAIL $name survives test=$run"
      survived=1
    else
      echo "$name killed by test=$run: $line"
    fi
  done
  mutants=$((mutants + 1))
  [ -z "$survived" ] || survivors=$((survivors + 1))
done < "$list"

[ "$mutants" -gt 0 ] || fail "no mutant in $list"
echo "$((mutants - survivors)) of $mutants mutants killed"
[ "$survivors" -eq 0 ]
