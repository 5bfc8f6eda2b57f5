#!/usr/bin/env python3
"""Side-by-side table of the release seeds: checks, Fmax per clock and bitstream of each run."""
import argparse
import json
import os
import re
import sys

# the copy hooks' summaries before routing
COPY_MOVES = (re.compile(r"^copy_windows: (\d+) copy cells moved \(largest move (\d+) tiles\).*, (\d+) copy cells outside their band"),
              re.compile(r"^copy_split: .*, (\d+) moved to free sites, (\d+) swaps, (\d+) outside after them"))


def last_line(path, prefix):
    if not os.path.exists(path):
        return None
    lines = [line.strip() for line in open(path) if line.startswith(prefix)]
    return lines[-1] if lines else None


def seed_row(folder):
    row = {"folder": folder, "problems": []}
    log = os.path.join(folder, "nextpnr.log")
    if not os.path.exists(log):
        row["problems"].append("no nextpnr log")
    elif "Program finished normally" not in open(log).read():
        row["problems"].append("nextpnr did not finish")
    checks = last_line(os.path.join(folder, "post_route.txt"), "post_route: ")
    row["post_route"] = "pass" if checks == "post_route: PASS" else "FAIL" if checks else "missing"
    copies = last_line(os.path.join(folder, "copy_sites.txt"), "check_tmr_sites: ")
    row["copies"] = ("pass" if copies == "check_tmr_sites: PASS" else
                     copies.replace("check_tmr_sites: ", "") if copies else "missing")
    row["fmax"] = {}
    report = os.path.join(folder, "report.json")
    if os.path.exists(report):
        for clock, entry in json.load(open(report)).get("fmax", {}).items():
            row["fmax"][clock] = (entry["achieved"], entry["constraint"])
    else:
        row["problems"].append("no report")
    row["bitstream"] = os.path.exists(os.path.join(folder, "image.bit"))
    row["moves"] = None
    output = os.path.join(folder, "nextpnr.out")
    if os.path.exists(output):
        for line in open(output):
            windows, split = (pattern.match(line) for pattern in COPY_MOVES)
            if windows:
                row["moves"] = f"{int(windows.group(1)):,} moved (up to {windows.group(2)} tiles), {int(windows.group(3)):,} outside"
            elif split:
                row["moves"] = f"{int(split.group(1)) + int(split.group(2)):,} moves, {int(split.group(3)):,} outside"
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--title", default="Release seeds")
    parser.add_argument("--copies-off", action="store_true", help="the copy regions were left out (COPY_REGIONS=0)")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    rows = [seed_row(folder) for folder in arguments.folders]
    if arguments.copies_off:
        for row in rows:
            row["copies"] = "off" if row["copies"] == "missing" else row["copies"]
    clocks = sorted({clock for row in rows for clock in row["fmax"]})
    names = [os.path.basename(row["folder"].rstrip("/")) for row in rows]
    lines = [f"# {arguments.title}, {len(rows)} seeds", "", "| | " + " | ".join(names) + " |",
             "|---|" + "---|" * len(rows)]
    for clock in clocks:
        cells = []
        for row in rows:
            if clock not in row["fmax"]:
                cells.append("-")
                continue
            achieved, target = row["fmax"][clock]
            cells.append(f"{achieved:.1f}" + ("" if achieved >= target else " FAIL"))
        target = next(row["fmax"][clock][1] for row in rows if clock in row["fmax"])
        lines.append(f"| {clock} ({target:g} MHz) | " + " | ".join(cells) + " |")
    lines.append("| checks after routing | " + " | ".join(row["post_route"] for row in rows) + " |")
    if any(row["moves"] for row in rows):
        lines.append("| copy cells before routing | " + " | ".join(row["moves"] or "-" for row in rows) + " |")
    lines.append("| copy cells in their regions | " + " | ".join(row["copies"] for row in rows) + " |")
    lines.append("| bitstream | " + " | ".join("yes" if row["bitstream"] else "no" for row in rows) + " |")
    for name, row in zip(names, rows):
        for problem in row["problems"]:
            lines.append(f"\n{name}: {problem}")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    print(text, end="")
    # the committed seed comes first, and it and one of the others must pass
    passed = [row["bitstream"] and not row["problems"] and row["post_route"] == "pass"
              and row["copies"] == ("off" if arguments.copies_off else "pass") and all(achieved >= target for achieved, target in row["fmax"].values()) and bool(row["fmax"])
              for row in rows]
    verdict = passed[0] and any(passed[1:])
    print(f"seeds_report: {sum(passed)} of {len(rows)} seeds pass, the committed seed "
          f"{'passes' if passed[0] else 'fails'}: {'PASS' if verdict else 'FAIL'}"
          + (" without the copy regions" if arguments.copies_off else ""))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
