#!/usr/bin/env bash
# Top-level testbench on the synthesized netlist of the whole image: run.sh [--tests 'a b'] [--jobs N] [-- plusargs]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${ZTRIG_NETLIST_OUT:-$root/build/netlist}
tests=one_track
jobs=4
extra=()
while [ $# -gt 0 ]; do
  case "$1" in
    --tests) tests=$2; shift ;;
    --jobs) jobs=$2; shift ;;
    --) shift; extra=("$@"); break ;;
    *) echo "usage: $0 [--tests 'a b'] [--jobs N] [-- plusargs]" >&2; exit 2 ;;
  esac
  shift
done

fail() {
  echo "FAIL netlist: $*"
  echo "0 passed, 1 failed"
  exit 1
}

cd "$root" || exit 1
mkdir -p "$out/synth"
cells=$(yosys-config --datdir)/ecp5
[ -f "$cells/common_sim.vh" ] && [ -f "$cells/ccu2c_sim.vh" ] || fail "no ECP5 cell models in $cells"

# The netlist has the lock waits of the testbench's instance, read from its parameter list.
# A value may name one of the testbench's localparams, and anything else stops the run, because a
# parameter dropped here would leave the design's value in the netlist.
parameters=""
while read -r name value; do
  case $value in
    [0-9]*) value=${value//_/} ;;
    *) value=$(sed -n "s/^ *localparam int $value = \([0-9]*\);.*/\1/p" tb/top/ztrig_tb.sv) ;;
  esac
  [[ $value =~ ^[0-9]+$ ]] || fail "cannot read the value of $name in the ztrig_top instance of tb/top/ztrig_tb.sv"
  parameters+="$name=$value "
done < <(sed -n '/^  ztrig_top #(/,/) dut (/p' tb/top/ztrig_tb.sv | grep '^ *\.' | grep -v TABLE_DIR |
  sed 's/^ *\.\([A-Za-z_]*\) *(\([A-Za-z0-9_]*\)),\{0,1\} *$/\1 \2/')
[ -n "$parameters" ] || fail "no parameters of ztrig_top found in tb/top/ztrig_tb.sv"
slang_parameters=$(for setting in $parameters; do printf -- '-G %s ' "$setting"; done)

# signals of the design that the testbench probes, brought out by the wrapper
probes=$(grep -o 'dut\.[a-z_]*' tb/top/ztrig_tb.sv | sed 's/^dut\.//' | sort -u | tr '\n' ' ')

# synthesis by the flow's own script
start=$(date +%s)
python3 flow/stage.py netlist-synth --stamp "$out/synth.stage" --input-list flow/files.f --input flow/synth.tcl \
  --output "$out/synth/ztrig_top.json" -- env FLOW_TOP=ztrig_top FLOW_FILES=flow/files.f FLOW_OUT="$out/synth" \
  FLOW_SLANG_ARGS="$slang_parameters" yosys -q -l "$out/synth/yosys.log" -c flow/synth.tcl \
  >"$out/synth.out" 2>&1 || fail "synthesis, see $out/synth/yosys.log"
echo "synthesis: $(( $(date +%s) - start )) s"

# netlist as Verilog, with a wrapper that takes the testbench's parameters
yosys -q -p "read_json $out/synth/ztrig_top.json; delete t:\$scopeinfo; rename ztrig_top ztrig_netlist;
  write_verilog -noattr $out/ztrig_netlist.v" >"$out/convert.log" 2>&1 || fail "write_verilog, see $out/convert.log"
python3 tb/netlist/wrapper.py "$out/synth/ztrig_top.json" ztrig_netlist "$parameters" "$probes" \
  "$out/ztrig_top_wrapper.v" ||
  fail "wrapper"

# the testbench, with the primitive models and the ECP5 cell models in place of the design
# Verilator rejects the library's TRELLIS_IO, which compares its enable with z, so netlist_cells.v
# has its own and the library's copy is cut out. The library also brings its own BB, and the
# netlist has none, so the primitive model of BB is left out.
sed '/^module TRELLIS_IO(/,/^endmodule/d' "$cells/common_sim.vh" >"$out/common_sim.vh"
grep -q '^module LUT4' "$out/common_sim.vh" && ! grep -q '^module TRELLIS_IO' "$out/common_sim.vh" ||
  fail "could not take TRELLIS_IO out of $cells/common_sim.vh"
primitives=$(find "$root/sim/primitives" -maxdepth 1 \( -name '*.v' -o -name '*.sv' \) ! -name BB.v | sort | tr '\n' ' ')
# Verilator joins its output into one file per compile job, which gives files of 50 to 90 MB for
# the netlist, and g++ spent over 45 minutes on one of them. The source list therefore also
# carries --output-groups 0, so that every output file is compiled alone.
export ZTRIG_TB_RTL="--output-groups 0 -I$cells $primitives $out/common_sim.vh $cells/ccu2c_sim.vh $root/tb/netlist/netlist_cells.v
  $out/ztrig_netlist.v $out/ztrig_top_wrapper.v"
export ZTRIG_TB_OUT=$out/tb
# A gate-level run is many times slower than the RTL, so the RTL's 900 s limit does not apply.
export ZTRIG_TB_TIMEOUT=${ZTRIG_TB_TIMEOUT:-14400}
start=$(date +%s)
tb/top/run.sh --jobs "$jobs" --tests "$tests" -- "${extra[@]}"
status=$?
echo "testbench: $(( $(date +%s) - start )) s"
exit $status
