#!/bin/bash
# Stands in for verilator under `make coverage`. Simulation builds get line coverage, and the
# executable is replaced by a launcher that gives every run its own coverage file, because
# the default coverage.dat in the working folder would be overwritten by the next run.
set -u
real=${ZTRIG_REAL_VERILATOR:?}

# A C++ testbench of its own (--exe --build) must write the file itself, as tb_regbus.cpp does.
simulation=0
exe=0
build=0
for arg in "$@"; do
  case $arg in
    --binary) simulation=1 ;;
    --exe) exe=1 ;;
    --build) build=1 ;;
    --lint-only|--json-only|--xml-only|-E|--version|--getenv) exec "$real" "$@" ;;
  esac
done
[ $exe = 1 ] && [ $build = 1 ] && simulation=1
[ $simulation = 1 ] || exec "$real" "$@"

"$real" --coverage-line "$@" || exit

# executable named by -o, relative to the -Mdir folder, or V<top> there
mdir=obj_dir
output=""
top=""
prefix=""
arguments=("$@")
for ((i = 0; i < ${#arguments[@]} - 1; i++)); do
  case ${arguments[i]} in
    -Mdir|--Mdir) mdir=${arguments[i + 1]} ;;
    -o) output=${arguments[i + 1]} ;;
    --top-module|--top) top=${arguments[i + 1]} ;;
    --prefix) prefix=${arguments[i + 1]} ;;
  esac
done
[ -n "$prefix" ] || prefix=V$top
[ -n "$output" ] || output=$prefix
case $output in /*) executable=$output ;; *) executable=$mdir/$output ;; esac
[ -x "$executable" ] || { echo "coverage_verilator: no executable $executable" >&2; exit 1; }

mv "$executable" "$executable.real"
cat > "$executable" <<'LAUNCHER'
#!/bin/bash
for arg; do
  case $arg in +verilator+coverage+file+*) exec "$0.real" "$@" ;; esac
done
exec "$0.real" "$@" "+verilator+coverage+file+${ZTRIG_COVERAGE_DIR:?}/$(basename "$0")-$$-$(date +%s%N).dat"
LAUNCHER
chmod +x "$executable"
