#!/bin/bash
# Upset injection simulation of css_ihp

set -u
cd "$(dirname "$0")/../.."

tests=()
seed=1
plusargs=()
verilator_run=1
package=
build_dir=${UPSET_BUILD:-build/upset}

while [ $# -gt 0 ]; do
  case "$1" in
    --test) tests+=("$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --double) plusargs+=(+double); shift ;;
    --s3-site) plusargs+=("+s3_site=$2"); shift 2 ;;
    --resend-short) plusargs+=("+resend_short=$2"); shift 2 ;;
    --package) package=$2; shift 2 ;;
    --four-state-only) verilator_run=0; shift ;;
    *)
      echo "usage: $0 [--test inject|s4|s3|resend|stages]... [--seed N] [--double] [--s3-site all|SITE]" \
        "[--resend-short N] [--package FILE] [--four-state-only]"
      echo "s3 sites: input-skid-last front-end decimator-end input-skid-first input-first decimator-first" \
        "packer-last packer-sent input-ready input-valid input-grant front-valid decimator-filtered decimator-odd" \
        "upsampler-source upsampler target-delay target-place target-select dispatch-difference dispatch packer" \
        "packer-main packer-skid packer-skid-marker"
      echo "UPSET FAIL"
      exit 2
      ;;
  esac
done

[ ${#tests[@]} -eq 0 ] && tests=(inject s4 s3 resend stages)

verdict() {
  echo "$1"
  echo "UPSET $2"
  [ "$2" = PASS ]
  exit $?
}

# Design and bench files
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/css_ihp.json"))["files"]))') \
  || verdict "cannot read designs/css_ihp.json" FAIL
# --package runs the design with another product package in place of the level's
if [ -n "$package" ]; then
  echo "$rtl" | grep -q "rtl/product/ihp_pkg.sv" || verdict "no product package in designs/css_ihp.json" FAIL
  rtl=${rtl//rtl\/product\/ihp_pkg.sv/$package}
fi
files="$rtl tb/models/css_clock_probe_pkg.sv tb/models/sg13g2_slgcp_1.sv tests/upset/css_upset_census.sv tests/upset/css_upset_tb.sv"
for file in $files; do
  [ -f "$file" ] || verdict "missing file $file" FAIL
done

# The four-state simulator's command line, up to the files, is SIMULATE in the make include of tools/
simulate=${SIMULATE:-$(printf 'print-simulate:\n\t@echo $(SIMULATE)\n' \
  | make -s --no-print-directory -f tools/tools.mk -f - print-simulate 2>/dev/null)}
[ -n "$simulate" ] || verdict "no four-state simulator command: set SIMULATE or define it in tools/tools.mk" FAIL

mkdir -p "$build_dir"
failed=0

# A run passes only on its own PASS line, so a crash or a cut log fails it
check_log() {
  local log=$1 name=$2 label=$3
  local last
  last=$(grep -E "^TEST $name (PASS|FAIL)" "$log" | tail -1)
  grep -E "^(ERROR|UPSETS|flips made|s3:|s4:|resend:|stages:|irq rose|[0-9]+ css_tmr_reg|[0-9]+ wrong output beats)" "$log" \
    | head -20 | sed "s/^/  /"
  if [ "$last" = "TEST $name PASS" ]; then
    echo "$label $name: pass"
  else
    echo "$label $name: FAIL (log $log)"
    failed=1
  fi
}

# Four-state runs
for name in "${tests[@]}"; do
  log=$build_dir/four_state_$name.log
  timeout 300 $simulate $files +test=$name +seed=$seed "${plusargs[@]}" > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] || echo "four-state $name: simulator exit $status"
  [ $status -eq 0 ] || failed=1
  check_log "$log" "$name" four-state
done

# Verilator build and runs
if [ $verilator_run -eq 1 ]; then
  obj=$build_dir/verilator
  if ! timeout 600 verilator --binary --timing -j 4 --top-module css_upset_tb -Mdir "$obj" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD $files > "$build_dir/verilator_build.log" 2>&1; then
    tail -20 "$build_dir/verilator_build.log"
    verdict "Verilator build failed (log $build_dir/verilator_build.log)" FAIL
  fi
  for name in "${tests[@]}"; do
    log=$build_dir/verilator_$name.log
    timeout 300 "$obj/Vcss_upset_tb" +test=$name +seed=$seed "${plusargs[@]}" > "$log" 2>&1
    status=$?
    [ $status -eq 0 ] || echo "verilator $name: exit $status"
    [ $status -eq 0 ] || failed=1
    check_log "$log" "$name" verilator
  done
fi

if [ $failed -eq 0 ]; then
  verdict "tests ${tests[*]}, seed $seed: every run passed" PASS
else
  verdict "tests ${tests[*]}, seed $seed: a run failed" FAIL
fi
