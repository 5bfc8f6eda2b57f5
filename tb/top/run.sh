#!/usr/bin/env bash
# Build the top-level testbench once and run its scenarios.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${ZTRIG_TB_OUT:-$root/build/tb}
jobs=3
coverage=0
xcheck=0
tests=""
extra=()

all_tests="empty one_track full physics sparse skew late_link slot_compare link_errors
framing_loss drift train_empty train_random_phase reference_loss relock_random_phase domain_reset
config readout tx_phase_sweep one_link_loss three_link_loss dead_link dead_left_link late_timing_link
late_right_link bunch_slots bunch_alignment bunch_marker_loss bunch_relock bunch_clear bunch_reset
timing_regain trim_change coarse_tap_step wrap_reload alignment_change alignment_drop"

# relock_time and latency_sweep run outside CI, with --tests (make top-long). The sweep runs
# once for every pair of tap step and timing link place in latency_steps and latency_places.
# The PLLs of relock_time keep their phase
# through the relock, as PLLs with feedback do. So do those of dead_link and dead_left_link,
# because a relock at a new phase can move the left grid by two bits, which only a host store
# accepts, and these two must clear latency_unverified without one.

usage() {
  echo "usage: $0 [--coverage | --xcheck] [--jobs N] [--tests 'a b'] [--list] [-- plusargs]" >&2
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --coverage) coverage=1 ;;
    --xcheck) xcheck=1 ;;
    --jobs) jobs=$2; shift ;;
    --tests) tests=$2; shift ;;
    --list) echo $all_tests; exit 0 ;;
    --) shift; extra=("$@"); break ;;
    *) usage ;;
  esac
  shift
done
tests=${tests:-$all_tests}

fail() {
  echo "FAIL build: $*"
  echo "0 passed, 1 failed"
  exit 1
}

# sources
# ZTRIG_TB_RTL and ZTRIG_TB_MODEL replace the design and the model, for bringing up the
# testbench before they exist.
rtl_files=${ZTRIG_TB_RTL:-}
if [ -z "$rtl_files" ]; then
  [ -f "$root/rtl/top/ztrig_top.sv" ] || fail "rtl/top/ztrig_top.sv is missing"
  # The synthesis file list is used once it holds the top, otherwise packages go first.
  if grep -q '^rtl/top/ztrig_top.sv' "$root/flow/files.f" 2>/dev/null; then
    rtl_files=$(grep -v '^//' "$root/flow/files.f" | grep . | sed "s|^|$root/|")
  else
    rtl_files="$root/rtl/pkg/ztrig_pkg.sv $(find "$root/rtl" -name '*_pkg.sv' ! -name ztrig_pkg.sv | sort)
$(find "$root/rtl" -name '*.sv' ! -name '*_pkg.sv' | sort)"
  fi
  primitives=$(find "$root/sim/primitives" -maxdepth 1 \( -name '*.v' -o -name '*.sv' \) | sort)
  [ -n "$primitives" ] || fail "no primitive models in sim/primitives"
  rtl_files="$primitives $rtl_files"
fi

mkdir -p "$out"

# four-state run under Icarus
# Icarus does not parse the design's SystemVerilog, so yosys elaborates it first and the run
# uses that Verilog, with processes and memories kept as they are written.
if [ $xcheck = 1 ]; then
  command -v iverilog >/dev/null || fail "iverilog is not installed"
  mkdir -p "$out/xcheck"
  xcheck_sources=$rtl_files
  if [ -z "${ZTRIG_TB_RTL:-}" ]; then
    cells=$(yosys-config --datdir)/ecp5
    (cd "$root" && yosys -q -l "$out/xcheck/yosys.log" -p "read_verilog -lib $cells/cells_io.vh;
      read_slang --keep-hierarchy -v $cells/cells_bb.v -f flow/files.f --top ztrig_top;
      hierarchy -top ztrig_top; proc; bwmuxmap; opt_clean; write_verilog -noattr $out/xcheck/ztrig_top_rtl.v") \
      >/dev/null 2>&1 || fail "yosys elaboration, see $out/xcheck/yosys.log"
    xcheck_sources="$primitives $root/tb/top/xcheck_cells.v $out/xcheck/ztrig_top_rtl.v"
  fi
  # shellcheck disable=SC2086
  iverilog -g2012 -o "$out/xcheck/sim" -s ztrig_xcheck $xcheck_sources \
    "$root/tb/top/ztrig_xcheck.sv" >"$out/xcheck/build.log" 2>&1 || fail "iverilog, see $out/xcheck/build.log"
  timeout "${ZTRIG_TB_TIMEOUT:-3600}" vvp -n "$out/xcheck/sim" +pll_lock_ps=5000000 "${extra[@]}" \
    >"$out/xcheck/run.log" 2>&1
  status=$?
  line=$(grep -m1 '^RESULT xcheck' "$out/xcheck/run.log")
  if [ $status = 124 ]; then
    echo "FAIL xcheck: time-out"
  elif echo "$line" | grep -q ' PASS '; then
    echo "PASS xcheck: ${line#RESULT xcheck PASS }"
    echo "1 passed, 0 failed"
    exit 0
  else
    echo "FAIL xcheck: ${line:-no result line, exit status $status}"
  fi
  echo "0 passed, 1 failed"
  exit 1
fi

model_files=${ZTRIG_TB_MODEL:-}
model_flags=""
tables=${ZTRIG_TB_TABLES:-}
if [ -z "$model_files" ]; then
  [ -f "$root/model/model.mk" ] || fail "model/model.mk is missing"
  model_vars=$(printf 'include %s\nprint:\n\t@echo "$(ZTRIG_MODEL_SOURCES) $(ZTRIG_DPI_SOURCES)"\n\t@echo "$(ZTRIG_MODEL_CFLAGS)"\n\t@echo "$(ZTRIG_TABLES_DIR)"\n' \
    "$root/model/model.mk" | make -s -f - print) || fail "cannot read model/model.mk"
  model_files=$(echo "$model_vars" | sed -n 1p)
  model_flags=$(echo "$model_vars" | sed -n 2p)
  tables=${tables:-$(echo "$model_vars" | sed -n 3p)}
fi

tb_files="$root/tb/top/ztrig_tb_pkg.sv $root/tb/top/tb_link_monitor.sv $root/tb/top/tb_rgmii_host.sv
$root/tb/top/ztrig_tb.sv"

# build
if [ $coverage = 1 ]; then
  obj=$out/obj_cov
  cov_flags="--coverage-line"
else
  obj=$out/obj
  cov_flags=""
fi
mkdir -p "$obj"
# Verilator drops its -j when it finds a make jobserver, and under make -j6 that jobserver
# has no free slot while the other long steps run, so the build gets the testbench's own jobs.
# shellcheck disable=SC2086
env -u MAKEFLAGS -u MFLAGS verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module ztrig_tb --timescale 1ps/1ps -O2 -CFLAGS -O2 -GTABLE_DIR="\"$root/rtl/tables\"" \
  $cov_flags -Mdir "$obj" -o ztrig_tb \
  -I"$root/rtl/pkg" $rtl_files $tb_files $model_files ${model_flags:+-CFLAGS "$model_flags"} \
  >"$out/build$([ $coverage = 1 ] && echo _cov).log" 2>&1 \
  || fail "verilator, see $out/build.log"

# run
logs=$out/logs
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.dat "$logs"/*.result

run_one() {
  local test=$1 label=$2
  shift 2
  local log=$logs/$label.log result=$logs/$label.result
  local limit=${ZTRIG_TB_TIMEOUT:-1800}
  local pll_seed=+pll_seed=$(( $(printf '%s' "$test" | cksum | cut -d' ' -f1) % 1000000 ))
  case " $* " in *" +pll_seed="*) pll_seed="" ;; esac
  timeout "$limit" "$obj/ztrig_tb" +test="$test" +tables="$tables" $pll_seed \
    +verilator+coverage+file+"$logs/$label.dat" "$@" "${extra[@]}" >"$log" 2>&1
  local status=$?
  local line error
  line=$(grep -m1 '^RESULT ' "$log")
  # An assertion of the design ($error) fails the run, whatever the checks found.
  error=$(grep -m1 '%Error' "$log")
  if [ $status = 124 ]; then
    echo "FAIL $label: time-out after ${limit}s" >"$result"
  elif [ -n "$error" ]; then
    echo "FAIL $label: $error" >"$result"
  elif [ -z "$line" ]; then
    echo "FAIL $label: no result line, exit status $status" >"$result"
  elif echo "$line" | grep -q ' PASS ' && [ $status = 0 ]; then
    if echo "$line" | grep -q ' checked=0 '; then
      echo "FAIL $label: no frame checked" >"$result"
    else
      echo "PASS $label: ${line#RESULT $test PASS }" >"$result"
    fi
  else
    echo "FAIL $label: ${line#RESULT $test FAIL }" >"$result"
  fi
}

# The phase sweep runs once per bridge delay, with one seed. The divider check keeps sclk_tx in
# the first 4 ns of the core_clk cycle and the edge clock repeats every 4 ns, so these delays
# reach every phase a build can give.
sweep_delays="0 100 500 1000 1500 2000 2500 3000 3500 3900"

# The timing link is moved from 0 to 7.82 ns against the bit grid of the other links in steps of
# 170 ps, which fall at 47 different points of the 2 ns bit, about 43 ps apart.
latency_steps="1 8 9 15"
latency_places=$(seq 0 170 7820)

# Runs start longest first: the runs with a link dead at power-up, which wait for the bring-up
# deadline, the full training sweeps, then the relocks and link losses, the phase sweep and the
# rest, so that no long run starts near the end.
long_first="late_right_link dead_left_link dead_link train_random_phase train_empty relock_random_phase
domain_reset reference_loss late_timing_link three_link_loss one_link_loss tx_phase_sweep link_errors"

runs=()
add_runs() {
  local test=$1
  if [ "$test" = tx_phase_sweep ]; then
    for delay in $sweep_delays; do
      runs+=("$test ${test}_$delay +eclkbridgecs_delay_ps=$delay")
    done
  elif [ "$test" = latency_sweep ]; then
    for step in $latency_steps; do
      for place in $latency_places; do
        runs+=("$test ${test}_${step}_$place +tap_step=$step +timing_phase_ps=$place")
      done
    done
  elif [ "$test" = coarse_tap_step ]; then
    # The PLL start phase of seed 11 puts the receivers' sampling edges 1,054 ps before the
    # timing link's bit edges, modulo 2 ns, where a tap step of 9 settles the timing pair at 81.
    runs+=("$test $test +pll_seed=11")
  elif [ "$test" = relock_time ] || [ "$test" = dead_link ] || [ "$test" = dead_left_link ]; then
    runs+=("$test $test +pll_keep_phase")
  else
    runs+=("$test $test")
  fi
}

for test in $long_first; do
  case " $(echo $tests) " in *" $test "*) add_runs "$test" ;; esac
done
for test in $tests; do
  case " $(echo $long_first) " in *" $test "*) ;; *) add_runs "$test" ;; esac
done

running=0
for run in "${runs[@]}"; do
  # shellcheck disable=SC2086
  run_one $run &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# one line for the whole sweep
if echo " $tests " | grep -q ' tx_phase_sweep '; then
  steps=0
  bad=""
  first=""
  for delay in $sweep_delays; do
    steps=$((steps + 1))
    if ! grep -q '^PASS' "$logs/tx_phase_sweep_$delay.result"; then
      bad="$bad $delay"
      first=${first:-$(cat "$logs/tx_phase_sweep_$delay.result")}
    fi
  done
  if [ -z "$bad" ]; then
    echo "PASS tx_phase_sweep: $steps bridge delays, 0 to 3900 ps" >"$logs/tx_phase_sweep.result"
  else
    echo "FAIL tx_phase_sweep: bridge delays of$bad ps failed, first ${first#FAIL }" \
      >"$logs/tx_phase_sweep.result"
  fi
fi

# one line for the latency sweep, with the span of every step's latency
if echo " $tests " | grep -q ' latency_sweep '; then
  steps=0
  bad=""
  low=""
  high=""
  for step in $latency_steps; do
    for place in $latency_places; do
      steps=$((steps + 1))
      result=$logs/latency_sweep_${step}_$place.result
      grep -q '^PASS' "$result" || bad="$bad ${step}/$place"
      span=$(grep -o 'latency_ps=[-0-9]*\.\.[-0-9]*' "$result")
      if [ -n "$span" ]; then
        span=${span#latency_ps=}
        if [ -z "$low" ] || [ "${span%..*}" -lt "$low" ]; then low=${span%..*}; fi
        if [ -z "$high" ] || [ "${span#*..}" -gt "$high" ]; then high=${span#*..}; fi
      fi
    done
  done
  if [ -z "$bad" ]; then
    echo "PASS latency_sweep: $steps runs, tap steps $latency_steps, latency_ps=$low..$high" \
      >"$logs/latency_sweep.result"
  else
    echo "FAIL latency_sweep: $steps runs, latency_ps=${low:-none}..${high:-none}, failed (tap step/place ps):$bad" \
      >"$logs/latency_sweep.result"
  fi
fi

passed=0
failed=0
for test in $tests; do
  cat "$logs/$test.result"
  if [ "$test" = tx_phase_sweep ]; then
    for delay in $sweep_delays; do
      sed 's/^/  /' "$logs/tx_phase_sweep_$delay.result"
    done
  fi
  if [ "$test" = latency_sweep ]; then
    for step in $latency_steps; do
      for place in $latency_places; do
        sed 's/^/  /' "$logs/latency_sweep_${step}_$place.result"
      done
    done
  fi
  if grep -q '^PASS' "$logs/$test.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# line coverage of the design
if [ $coverage = 1 ]; then
  if verilator_coverage --write "$out/coverage.dat" "$logs"/*.dat >/dev/null 2>&1 &&
     verilator_coverage --write-info "$out/coverage.info" "$out/coverage.dat" >/dev/null 2>&1; then
    if python3 "$root/tb/top/coverage_summary.py" "$out/coverage.info" "$root/rtl" >"$out/coverage_summary.txt"; then
      cat "$out/coverage_summary.txt"
    else
      echo "FAIL coverage: no line of rtl/ in $out/coverage.info"
      failed=$((failed + 1))
    fi
  else
    echo "FAIL coverage: verilator_coverage could not merge $logs/*.dat"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ $failed = 0 ]
