#!/usr/bin/env python3
"""Line coverage of rtl/ by the unit and top-level testbenches, per file.

The testbenches run in a copy of the tree, so that their coverage builds never
stand in for the normal ones in build/. Verilator is replaced on the PATH by
tools/coverage_verilator.sh, which adds --coverage-line to every simulation
build. The top-level testbench runs through tb/top/run.sh --coverage.

    coverage.py [--jobs N] [--minimum PERCENT] [--skip-units] [--skip-top]

It writes build/coverage/summary.md and fails when a testbench fails, when no
coverage file was written, or when the total is below the minimum.
"""

import argparse
import concurrent.futures
import glob
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "coverage")


def run_logged(command, log_path, environment, cwd):
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                env=environment, cwd=cwd).returncode
    return status, time.time() - start


def read_info(path, rtl):
    """Highest hit count of every line of every file under rtl, from an lcov file. Relative
    source names are taken from the tree's root, where the link suite runs Verilator."""
    files = {}
    current = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("SF:"):
                source = os.path.realpath(os.path.join(os.path.dirname(rtl), line[3:]))
                if source.startswith(rtl + os.sep):
                    current = files.setdefault(os.path.relpath(source, os.path.dirname(rtl)), {})
                else:
                    current = None
            elif line.startswith("DA:") and current is not None:
                number, hits = line[3:].split(",")[:2]
                current[int(number)] = max(current.get(int(number), 0), int(hits))
            elif line == "end_of_record":
                current = None
    return files


def merge(files, info_path):
    if not files:
        return False
    dat = info_path[:-len(".info")] + ".dat"
    for command in (["verilator_coverage", "--write", dat] + files,
                    ["verilator_coverage", "--write-info", info_path, dat]):
        if subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode:
            return False
    return True


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return spans


def tree_commit():
    commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    dirty = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True).stdout.strip()
    return commit + (" with local changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--skip-units", action="store_true")
    parser.add_argument("--skip-top", action="store_true")
    parser.add_argument("--report-only", action="store_true",
                        help="merge the coverage files of the last run again, without running")
    arguments = parser.parse_args()

    tree = os.path.join(WORK, "tree")
    dat_dir = os.path.join(WORK, "dat")
    if arguments.report_only:
        return report(arguments, tree, dat_dir, [], [], tree_commit())

    # copy of the tree with its own build folder
    shutil.rmtree(WORK, ignore_errors=True)
    # the commit of the copied tree, read before the runs, which can take more than an hour
    source = tree_commit()
    shutil.copytree(ROOT, tree, symlinks=True, ignore=shutil.ignore_patterns("build", ".git"))
    os.makedirs(os.path.join(tree, "build"))
    os.makedirs(dat_dir)

    # verilator stand-in
    real = shutil.which("verilator")
    if real is None or shutil.which("verilator_coverage") is None:
        sys.exit("coverage: verilator or verilator_coverage is not installed")
    bin_dir = os.path.join(WORK, "bin")
    os.makedirs(bin_dir)
    os.symlink(os.path.join(ROOT, "tools", "coverage_verilator.sh"), os.path.join(bin_dir, "verilator"))
    environment = dict(os.environ, PATH=bin_dir + os.pathsep + os.environ["PATH"],
                       ZTRIG_REAL_VERILATOR=real, ZTRIG_COVERAGE_DIR=dat_dir)
    environment.pop("MAKEFLAGS", None)
    environment.pop("MFLAGS", None)

    # unit and top-level testbenches side by side, each with half the jobs
    share = max(1, arguments.jobs // 2)
    commands = []
    if not arguments.skip_units:
        commands.append(("unit testbenches (make unit-test)", "units",
                         ["make", "-k", f"-j{share}", "unit-test", f"JOBS={share}"]))
    if not arguments.skip_top:
        commands.append(("top-level testbench (tb/top/run.sh --coverage)", "top",
                         [os.path.join(tree, "tb", "top", "run.sh"), "--coverage", "--jobs", str(share)]))
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = [(label, name, pool.submit(run_logged, command, os.path.join(WORK, f"{name}.log"),
                                             environment, tree))
                   for label, name, command in commands]
        runs = [(label, name) + future.result() for label, name, future in futures]
    problems = [f"{label} failed, see {WORK}/{name}.log" for label, name, status, _ in runs if status]
    return report(arguments, tree, dat_dir, runs, problems, source)


def report(arguments, tree, dat_dir, runs, problems, source):
    """Merges the coverage files and writes the table."""
    # merge per source
    unit_files = sorted(glob.glob(os.path.join(dat_dir, "*.dat")))
    top_files = sorted(glob.glob(os.path.join(tree, "build", "tb", "logs", "*.dat")))
    rtl = os.path.realpath(os.path.join(tree, "rtl"))
    sources = {}
    for name, files in (("units", unit_files), ("top", top_files)):
        skipped = arguments.skip_units if name == "units" else arguments.skip_top
        if skipped:
            continue
        info = os.path.join(WORK, f"{name}.info")
        if not merge(files, info):
            problems.append(f"no coverage from the {name} ({len(files)} files could not be merged)")
            continue
        sources[name] = read_info(info, rtl)
    if not sources:
        problems.append("no coverage at all")
        for problem in problems:
            print("coverage:", problem)
        return 1

    paths = sorted(set().union(*[set(files) for files in sources.values()]))
    lines = [f"# Line coverage of rtl/, commit {source}", ""]
    lines.append("Written by `make coverage` (tools/coverage.py).")
    lines.append("")
    lines.append("| Run | Status | Wall time |")
    lines.append("|---|---|---|")
    for label, _, status, seconds in runs:
        lines.append(f"| {label} | {'pass' if status == 0 else 'FAIL'} | {seconds:.0f} s |")
    if not runs:
        lines.append("| coverage files of the last run, merged again | | |")
    lines.append("")
    names = [name for name in ("top", "units") if name in sources]
    lines.append("| File | Lines | " + " | ".join(f"Hit by {name}" for name in names) + " | Hit | Percent |")
    lines.append("|---|---:|" + "---:|" * len(names) + "---:|---:|")
    total = covered = 0
    uncovered = {}
    for path in paths:
        numbers = set()
        for files in sources.values():
            numbers |= set(files.get(path, {}))
        hit_by = {name: {n for n, count in sources[name].get(path, {}).items() if count > 0} for name in names}
        hit = set().union(*hit_by.values())
        total += len(numbers)
        covered += len(hit)
        if numbers - hit:
            uncovered[path] = numbers - hit
        share = 100.0 * len(hit) / len(numbers) if numbers else 100.0
        lines.append(f"| `{path}` | {len(numbers)} | " + " | ".join(str(len(hit_by[name])) for name in names)
                     + f" | {len(hit)} | {share:.1f} % |")
    percent = 100.0 * covered / total if total else 0.0
    lines.append(f"| total | {total} | " + " | ".join("" for _ in names) + f" | {covered} | {percent:.1f} % |")
    lines.append("")
    lines.append("## Lines never reached")
    lines.append("")
    for path in sorted(uncovered):
        with open(os.path.join(tree, path)) as handle:
            text = handle.read().splitlines()
        lines.append(f"`{path}`")
        lines.append("")
        lines.append("```")
        for first, last in ranges(uncovered[path]):
            for number in range(first, last + 1):
                if number in uncovered[path]:
                    lines.append(f"{number:5d}  {text[number - 1] if number <= len(text) else ''}")
            lines.append("")
        lines[-1] = "```"
        lines.append("")
    with open(os.path.join(WORK, "summary.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for label, _, status, seconds in runs:
        print(f"{'PASS' if status == 0 else 'FAIL'} {label}: {seconds:.0f} s")
    print(f"coverage: {covered} of {total} lines, {percent:.1f} %, table in {WORK}/summary.md")
    if percent < arguments.minimum:
        problems.append(f"total {percent:.1f} % is below {arguments.minimum:g} %")
    for problem in problems:
        print("coverage:", problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
