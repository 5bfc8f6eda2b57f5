#!/usr/bin/env python3
"""Runs the fault-free reference and the injection run of fault_tb and judges every upset."""
import argparse
import json
import math
import os
import subprocess
import sys
import threading
import time

# RAM kinds whose words only the scrubber or the read-modify-write repairs here, so each upset is
# counted exactly once. The others may be rewritten before a sweep reaches them, which counts nothing.
# A histogram word that a write-back of a read made before its upset reaches first is the exception.
COUNTED_ONCE = ("table", "histogram")

# Access that decides the count of a histogram upset, as the testbench logs it
HISTOGRAM_ACCESSES = ("rmw_read", "sweep_read", "rmw_write", "sweep_write", "clear_write", "none")

# RAM number of the low halves of per-bunch words 0 to 1,023. Word w of half h (0 low, 1 high) is
# reported as RAM 84 + 2 h + w / 1,024 at address w mod 1,024.
BUNCH_RAM_BASE = 84


# Simulated time a RAM sample is expected to take, for the length of the reference run. Tables are
# sampled as the scrubber passes, so all of them take one 3.9 ms pass at most.
PER_SAMPLE_PS = {"table": 70_000_000, "history": 30_000_000, "readout_buffer": 600_000_000,
                 "deskew": 10_000_000, "histogram": 200_000_000, "register_bus": 3_500_000_000}
TABLE_PASS_PS = 4_500_000_000


def windows_logged(path):
    """Number of output windows a running log holds so far."""
    count = 0
    if not os.path.exists(path):
        return 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("W ") and line.endswith("\n"):
                count += 1
    return count


def parse_log(path, partial=False, window_ps=0):
    log = {"windows": {}, "injections": [], "checks": {}, "start": None, "end": None, "meta": None, "total": None}
    if not os.path.exists(path):
        return log
    with open(path) as handle:
        for line in handle:
            if not line.endswith("\n"):
                if partial:
                    break
                raise ValueError("%s: unfinished line %r" % (path, line))
            fields = line.split()
            if not fields:
                continue
            tag = fields[0]
            if tag == "W":
                log["windows"][int(fields[1])] = (fields[2], int(fields[3]))
            elif tag == "I":
                log["injections"].append({"index": int(fields[1]), "time": int(fields[2]), "type": fields[3],
                                          "fields": fields[4:]})
            elif tag == "C":
                log["checks"][int(fields[1])] = dict(item.split("=") for item in fields[3:])
            elif tag == "L":
                log.setdefault("clock_events", []).append(line.strip())
            elif tag == "S":
                log["start"] = line.strip()
            elif tag == "E":
                log["end"] = int(fields[1])
                log["total"] = int(fields[2].split("=")[1]) if len(fields) > 2 else None
            elif tag == "M":
                log["meta"] = dict(item.split("=") for item in fields[2:])
            else:
                raise ValueError("%s: unparsed line %r" % (path, line))
    if partial and log["end"] is None and log["windows"]:
        # A reference stopped early is good up to its last complete window.
        log["end"] = (max(log["windows"]) + 1) * window_ps
    return log


def set_name(entry):
    owner, inner = entry["name"].split("|")
    return owner + ".g_copy[*]." + inner


def named(name, parts):
    return not parts or any(part in name for part in parts.split(","))


def launch(arguments, mode, log, extra):
    command = [arguments.binary, "+mode=" + mode, "+log=" + log, "+seed=%d" % arguments.seed,
               "+start_ps=%d" % arguments.start_ps, "+window_ps=%d" % arguments.window_ps,
               "+slot_ps=%d" % arguments.slot_ps, "+stride=%d" % arguments.stride,
               "+ram_samples=%d" % arguments.ram_samples, "+rams_per_kind=%d" % arguments.rams_per_kind,
               "+ram_timeout_ps=%d" % arguments.ram_timeout_ps, "+pll_seed=11"] + extra
    if arguments.unprotect:
        command.append("+unprotect=" + arguments.unprotect)
    if arguments.skip_kind:
        command.append("+skip_kind=" + arguments.skip_kind)
    if arguments.only:
        command.append("+only=" + arguments.only)
    if arguments.ram_only:
        command.append("+ram_only=" + arguments.ram_only)
    if arguments.ram_address is not None:
        command.append("+ram_address=%d" % arguments.ram_address)
    if arguments.histogram_window:
        command.append("+histogram_window=" + arguments.histogram_window)
    if mode == "inject":
        command += ["+" + item for item in arguments.plusarg]
    output = open(log + ".out", "w")
    print("fault: " + " ".join(command), flush=True)
    return subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT), output


def finish(process, output, log, limit):
    try:
        status = process.wait(timeout=limit)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        output.close()
        return "time-out after %d s" % limit
    output.close()
    if status != 0:
        return "exit status %d, see %s.out" % (status, log)
    return None


def first_difference(reference, injected):
    for window in sorted(injected["windows"]):
        if window not in reference["windows"]:
            return window, "the reference ends before window %d" % window
        if injected["windows"][window] != reference["windows"][window]:
            return window, None
    return None, None


def judge_log(reference, injected, window_ps):
    """Judges the upsets of one injection log. Returns the judged upsets by index, the upset blamed
    for the first differing window (or None), and problems of the log itself."""
    judged = {}
    failures = []
    window, error = first_difference(reference, injected)
    if error:
        failures.append(error)
    blamed = None
    if window is not None and error is None:
        earlier = [item for item in injected["injections"] if item["time"] < (window + 1) * window_ps]
        if not earlier:
            failures.append("outputs differ from the reference in window %d, before any upset" % window)
            return judged, None, failures
        blamed = earlier[-1]
    for item in injected["injections"]:
        if item is blamed:
            item["problems"] = ["outputs differ from the reference from %d ps" % (window * window_ps)]
            judged[item["index"]] = item
            break
        item["problems"] = judge(item, injected["checks"].get(item["index"]))
        judged[item["index"]] = item
    return judged, blamed, failures


def judge(injection, check):
    """Returns a list of problems with one masked upset."""
    problems = []
    if check is None:
        return ["no check line"]
    if injection["type"] == "flop":
        if check.get("healed") != "1":
            problems.append("copies still differ at the end of the slot")
        return problems
    kind = injection["fields"][-1]
    injection["check"] = check
    injection["counted"] = check.get("corrected") == "1"
    injection["repaired"] = check.get("repaired") == "1"
    if check.get("repaired") != "1":
        problems.append("word not repaired")
    if check.get("uncorrectable") != "0":
        problems.append("uncorrectable count moved by %s" % check.get("uncorrectable"))
    corrected = int(check.get("corrected", "-1"))
    # Unused deskew rows are only ever rewritten by their own sweep, so they are counted exactly once.
    expected = 1 if kind in COUNTED_ONCE or check.get("unused") == "1" else None

    # A histogram upset that lands after the read-modify-write has read the bin and before the
    # write-back is removed by that write-back, and nothing counts it. The testbench logs the first
    # access that could repair the word or count it (first), and how many updates of the bin were
    # read before the upset and not yet written back (earlier). Only a write-back of such an update
    # needs no count, and the word must then hold what it wrote. Reads in between met an update in
    # flight, which counts nothing by the specification, and are logged as stale.
    first = check.get("first")
    injection["first"] = first
    if kind == "histogram" and (first not in HISTOGRAM_ACCESSES or "earlier" not in check):
        problems.append("deciding access of the word not logged (first=%s)" % first)
    elif kind == "histogram" and first == "rmw_write" and int(check["earlier"]) > 0:
        expected = 0
        if check.get("written") != "1":
            problems.append("written back by the read-modify-write, but the word is not the word written")

    if expected is not None and corrected != expected:
        problems.append("corrected count moved by %d, expected %d" % (corrected, expected))
    elif expected is None and not 0 <= corrected <= 1:
        problems.append("corrected count moved by %d, expected at most 1" % corrected)
    # History, buffer and histogram RAMs report their writes (bit 0 the owner's, bit 1 the sweep's
    # repair). A word that only the sweep wrote was repaired and must be counted once.
    writes = int(check.get("writes", "-1"))
    injection["swept"] = writes == 2
    if writes == 0 and check.get("repaired") == "1":
        problems.append("clean again without a write of the word")
    elif writes == 2 and corrected != 1:
        problems.append("repaired by the sweep, corrected count moved by %d, expected 1" % corrected)
    problems += bunch_problems(check)
    return problems


def bunch_problems(check):
    """RAM number and address of the event of a per-bunch upset. Other RAMs log bunch_word=-1."""
    word = int(check.get("bunch_word", "-1"))
    if word < 0:
        return []
    if "bunch_half" not in check or "events" not in check:
        return ["per-bunch word %d without its half or its events logged" % word]
    if int(check["events"]) == 0:
        if int(check.get("corrected", "0")) > 0:
            return ["per-bunch word %d counted without an event of the histograms" % word]
        return []
    ram = BUNCH_RAM_BASE + 2 * int(check["bunch_half"]) + word // 1024
    address = word % 1024
    if int(check["event_ram"]) != ram or int(check["event_address"]) != address:
        return ["per-bunch word %d half %s reported as RAM %s address %s, expected RAM %d address %d"
                % (word, check["bunch_half"], check["event_ram"], check["event_address"], ram, address)]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--list", help="fault_list.json, next to the binary's build folder by default")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--stride", type=int, default=1)
    parser.add_argument("--ram-samples", type=int, default=2)
    parser.add_argument("--rams-per-kind", type=int, default=1000)
    parser.add_argument("--start-ps", type=int, default=710_000_000)
    parser.add_argument("--window-ps", type=int, default=400_000)
    parser.add_argument("--slot-ps", type=int, default=1_200_000)
    parser.add_argument("--ram-timeout-ps", type=int, default=10_000_000_000)
    parser.add_argument("--ram-budget-ps", type=int, default=0,
                        help="simulated time the reference runs past the flip-flop slots")
    parser.add_argument("--unprotect", default="")
    parser.add_argument("--skip-kind", default="", help="a RAM kind left out, for short runs")
    parser.add_argument("--only", default="", help="comma-separated parts of the flip-flop set names to upset")
    parser.add_argument("--ram-only", default="", help="comma-separated parts of the RAM names to upset")
    parser.add_argument("--ram-address", type=int, help="upset this word of every RAM instead of a random one")
    parser.add_argument("--histogram-window", choices=("before_read", "after_read"),
                        help="upset histogram words just before or just after a read-modify-write read of the bin")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="a further plusarg of the injection runs, without the +, for checks of the judge")
    parser.add_argument("--reference", help="an existing reference log of the same settings, instead of a new run")
    parser.add_argument("--judge", nargs="+", help="judge these injection logs against --reference and stop")
    parser.add_argument("--first", type=int, default=0, help="first upset of a partial run")
    parser.add_argument("--last", type=int, help="upset at which a partial run stops")
    parser.add_argument("--processes", type=int, default=1,
                        help="injection processes that share the upsets, beside the one reference")
    parser.add_argument("--time-limit", type=int, default=6 * 3600)
    arguments = parser.parse_args()

    list_path = arguments.list or os.path.join(os.path.dirname(os.path.dirname(arguments.binary)), "fault_list.json")
    try:
        with open(list_path) as handle:
            fault_list = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit("fault: cannot read the fault list %s: %s" % (list_path, error))
    flop_bits = sum(3 * entry["width"] for entry in fault_list["sets"] if named(set_name(entry), arguments.only))
    flop_slots = math.ceil(flop_bits / arguments.stride)
    arrays = [entry for entry in fault_list["arrays"] if named(entry["scope"] + "." + entry["var"], arguments.ram_only)]
    rams = len(arrays)
    if flop_bits == 0 or rams == 0:
        sys.exit("fault: the fault list is empty, or --only or --ram-only match nothing")
    if arguments.processes > 1 and (arguments.first != 0 or arguments.last is not None):
        sys.exit("fault: --processes shares the whole list and takes no --first or --last")
    selected = selected_rams(arguments, fault_list["arrays"])
    arguments.limited = any(sum(1 for entry in arrays if entry["kind"] == kind) > arguments.rams_per_kind
                            for kind in {entry["kind"] for entry in arrays})
    os.makedirs(arguments.out, exist_ok=True)
    started = time.time()
    if arguments.judge:
        return judge_all(arguments, arguments.reference, arguments.judge, flop_slots, selected, 0, len(arguments.judge))

    # shares: (first upset, last upset, fixed plusargs, estimated simulated time)
    if arguments.processes > 1:
        shares = [item for item in share(arguments, flop_slots, selected) if item[3] > 0]
        end_ps = arguments.start_ps + max(item[3] for item in shares)
        if selected and arguments.ram_samples > 0:
            end_ps += arguments.ram_timeout_ps
        with open(os.path.join(arguments.out, "shares.txt"), "w") as handle:
            for number, (first, _, fixed, estimate) in enumerate(shares):
                handle.write("%d first=%d %s estimate_ps=%d\n" % (number, first, " ".join(fixed), estimate))
    else:
        ram_budget = arguments.ram_budget_ps or ram_estimate(arguments, selected)
        end_ps = arguments.start_ps + flop_slots * arguments.slot_ps + ram_budget
        shares = [(arguments.first, arguments.last, [], 0)]

    reference = Reference(arguments, end_ps)
    outcomes = [None] * len(shares)
    threads = []
    def guarded(slot, low, high, fixed):
        try:
            outcomes[slot] = run_range(arguments, reference, slot, low, high, fixed)
        except Exception as error:
            outcomes[slot] = ([], ["range from %d stopped: %r" % (low, error)])

    for number, (first, last, fixed, _) in enumerate(shares):
        thread = threading.Thread(target=guarded, args=(number, first, last, fixed))
        thread.start()
        threads.append(thread)
    for thread in threads:
        thread.join()
    reference.close()

    logs = [path for found, _ in outcomes for path in found]
    failures = [problem for _, found in outcomes for problem in found]
    # One judge over every log, so a share that stopped early or an upset left unjudged shows.
    return judge_all(arguments, reference.log, logs, flop_slots, selected, time.time() - started, len(logs),
                     failures, full=arguments.first == 0 and arguments.last is None)


def selected_rams(arguments, arrays):
    """RAM arrays the run upsets, as (index in the fault list, entry), in the testbench's order."""
    if arguments.ram_samples == 0:
        return []
    chosen = []
    instances = {}
    for index, entry in enumerate(arrays):
        kind = entry["kind"]
        if kind == arguments.skip_kind or not named(entry["scope"] + "." + entry["var"], arguments.ram_only):
            continue
        instances[kind] = instances.get(kind, 0) + 1
        if instances[kind] <= arguments.rams_per_kind:
            chosen.append((index, entry))
    return chosen


def ram_estimate(arguments, selected):
    tables = sum(1 for _, entry in selected if entry["kind"] == "table")
    budget = 200_000_000 + min(TABLE_PASS_PS, arguments.ram_samples * tables * PER_SAMPLE_PS["table"])
    budget += sum(arguments.ram_samples * PER_SAMPLE_PS.get(entry["kind"], 1_000_000_000)
                  for _, entry in selected if entry["kind"] != "table")
    return budget


def share(arguments, flop_slots, selected):
    """Shares the upsets among the processes. The RAMs go out by instance, longest first, to the
    least loaded process (the tables as one group, since they follow one scrubber pass), and the
    flip-flop slots are then cut into contiguous ranges that even out the estimated times."""
    count = arguments.processes
    groups = []
    tables = [index for index, entry in selected if entry["kind"] == "table"]
    if tables:
        groups.append((min(TABLE_PASS_PS, arguments.ram_samples * len(tables) * PER_SAMPLE_PS["table"]), tables))
    for index, entry in selected:
        if entry["kind"] != "table":
            groups.append((arguments.ram_samples * PER_SAMPLE_PS.get(entry["kind"], 1_000_000_000), [index]))
    loads = [0] * count
    members = [[] for _ in range(count)]
    for cost, indices in sorted(groups, key=lambda group: -group[0]):
        target = loads.index(min(loads))
        loads[target] += cost
        members[target].extend(indices)

    flop_ps = flop_slots * arguments.slot_ps
    level = (flop_ps + sum(loads)) / count
    while sum(max(0, level - load) for load in loads) > flop_ps:
        level -= arguments.slot_ps
    needs = [max(0, level - load) for load in loads]
    shares = []
    flop_first = 0
    ram_base = flop_slots
    width = max((index for index, _ in selected), default=-1) + 1
    for number in range(count):
        taken = round(flop_slots * sum(needs[:number + 1]) / sum(needs)) if sum(needs) else 0
        if number == count - 1:
            taken = flop_slots
        samples = arguments.ram_samples * len(members[number])
        mask = "".join("1" if index in members[number] else "0" for index in range(width)) or "0"
        first = flop_first if taken > flop_first else ram_base
        fixed = ["+flop_last=%d" % taken, "+ram_base=%d" % ram_base, "+ram_mask=" + mask]
        shares.append((first, None, fixed, (taken - flop_first) * arguments.slot_ps + loads[number]))
        flop_first = max(flop_first, taken)
        ram_base += samples
    return shares


def judge_all(arguments, reference_path, logs, flop_slots, selected, elapsed, runs, failures=(), full=True):
    """Judges every injection log against the reference and writes one summary."""
    reference = parse_log(reference_path, partial=True, window_ps=arguments.window_ps)
    failures = list(failures)
    results = {}
    unjudged = set()
    latest = 0
    lock_events = []
    for path in logs:
        injected = parse_log(path, partial=True, window_ps=arguments.window_ps)
        if injected["total"] is None:
            failures.append("no end line in %s" % path)
        judged, blamed, problems = judge_log(reference, injected, arguments.window_ps)
        failures.extend("%s: %s" % (os.path.basename(path), problem) for problem in problems)
        for index, item in judged.items():
            if index in results:
                failures.append("upset %d judged in two logs" % index)
            results[index] = item
        if blamed is not None:
            unjudged.update(item["index"] for item in injected["injections"] if item["index"] > blamed["index"])
        latest = max(latest, injected["end"] or 0)
        start = int(injected["start"].split()[1]) if injected["start"] else 0
        lock_events += ["%s %s" % (os.path.basename(path), line) for line in injected.get("clock_events", [])
                        if int(line.split()[1]) > start]
    for index in sorted(unjudged - set(results)):
        failures.append("upset %d was injected after a finding and not judged again" % index)

    # coverage of the list
    if full:
        missing = [index for index in range(flop_slots) if index not in results]
        if missing:
            failures.append("%d flip-flop upsets missing, first %d" % (len(missing), missing[0]))
        rams_hit = {item["fields"][0] for item in results.values() if item["type"] == "ram"}
        names = [entry["scope"] + "." + entry["var"] for _, entry in selected]
        kinds = {entry["kind"] for _, entry in selected}
        # --rams-per-kind leaves the testbench to pick the tables, so only the kinds can be checked.
        if not arguments.limited:
            for name in names:
                if name not in rams_hit:
                    failures.append("RAM %s has no upset" % name)
        else:
            kinds_hit = {item["fields"][-1] for item in results.values() if item["type"] == "ram"}
            for kind in sorted(kinds - kinds_hit):
                failures.append("RAM kind %s has no upset" % kind)

    notes = ["simulated time: reference to %d ps, latest injection log to %d ps, %s 2^32 ps" % (
        reference["end"] or 0, latest, "past" if latest >= 1 << 32 else "below")]
    notes.append("clock or link lock changes after the injection start: %d" % len(lock_events))
    notes += ["  " + event for event in lock_events[:20]]
    passed = sum(1 for item in results.values() if not item["problems"])
    failed = len(results) - passed + len(failures)
    report(arguments, results, failures, elapsed, runs, notes + ["%d passed, %d failed" % (passed, failed)])
    return 0 if failed == 0 and passed > 0 else 1


class Reference:
    """The fault-free run, started at once and run again if an injection run outlasts it."""

    def __init__(self, arguments, end_ps):
        self.arguments = arguments
        self.log = os.path.join(arguments.out, "reference.log")
        self.lock = threading.Lock()
        self.parsed = None
        self.error = None
        self.process = None
        if arguments.reference:
            self.log = arguments.reference
            self.parsed = parse_log(self.log)
            if self.parsed["end"] is None:
                self.error = "no end line in %s" % self.log
        else:
            self.process = launch(arguments, "reference", self.log, ["+end_ps=%d" % end_ps])

    def get(self, end_ps):
        with self.lock:
            if self.process is not None:
                self.error = self.wait_for(end_ps)
                self.parsed = parse_log(self.log, partial=self.process is not None, window_ps=self.arguments.window_ps)
                if self.error is None and self.parsed["end"] is None:
                    self.error = "no end line in %s" % self.log
            if self.error is None and self.parsed["end"] < end_ps and self.arguments.reference:
                self.error = "the reference %s ends before %d ps" % (self.log, end_ps)
            if self.error is None and self.parsed["end"] < end_ps:
                # The estimate of the RAM phase was short, so the reference runs again to the end.
                print("fault: the reference ends at %d ps, before %d ps, running it again"
                      % (self.parsed["end"], end_ps), flush=True)
                process = launch(self.arguments, "reference", self.log,
                                 ["+end_ps=%d" % (end_ps + self.arguments.window_ps)])
                self.error = finish(*process, self.log, self.arguments.time_limit)
                self.parsed = parse_log(self.log)
            return self.parsed, self.error

    def wait_for(self, end_ps):
        """Waits until the running reference has logged past end_ps, or until it ends. It keeps
        running for the other range and is stopped by close()."""
        process, output = self.process
        needed = end_ps // self.arguments.window_ps + 2
        deadline = time.time() + self.arguments.time_limit
        while process.poll() is None:
            if windows_logged(self.log) >= needed:
                return None
            if time.time() > deadline:
                return "time-out after %d s" % self.arguments.time_limit
            time.sleep(5)
        self.process = None
        return finish(process, output, self.log, 1)

    def close(self):
        if self.process is not None:
            self.process[0].kill()
            self.process[0].wait()
            self.process[1].close()


def run_range(arguments, reference, number, first, last, fixed):
    """Injects upsets from first on, starting again after each one that reaches the pins. Returns
    the logs written and the problems of the runs themselves."""
    logs = []
    failures = []
    run = 0
    while True:
        injection_log = os.path.join(arguments.out, "inject_%d_%d.log" % (number, run))
        extra = ["+first=%d" % first] + (["+last=%d" % last] if last is not None else []) + list(fixed)
        process, output = launch(arguments, "inject", injection_log, extra)
        error = finish(process, output, injection_log, arguments.time_limit)
        run += 1
        logs.append(injection_log)
        injected = parse_log(injection_log, partial=error is not None, window_ps=arguments.window_ps)
        if error is None and injected["end"] is None:
            error = "no end line in %s" % injection_log
        if error:
            failures.append("injection run from %d: %s" % (first, error))
            break
        reference_parsed, error = reference.get(injected["end"])
        if error:
            failures.append("reference run: " + error)
            break

        _, blamed, problems = judge_log(reference_parsed, injected, arguments.window_ps)
        if problems or blamed is None:
            break
        first = blamed["index"] + 1
        if first >= injected["total"] or (last is not None and first >= last):
            break
    return logs, failures


def report(arguments, results, failures, elapsed, runs, notes=()):
    flops = [item for item in results.values() if item["type"] == "flop"]
    rams = [item for item in results.values() if item["type"] == "ram"]
    lines = []
    lines.append("runs %d, wall time %.0f s" % (runs, elapsed))
    lines.append("flip-flop bits injected %d, masked and healed %d, not masked %d, not healed %d" % (
        len(flops),
        sum(1 for item in flops if not item["problems"]),
        sum(1 for item in flops if any(problem.startswith("outputs") for problem in item["problems"])),
        sum(1 for item in flops if any(problem.startswith("copies") for problem in item["problems"]))))
    units = sorted({item["fields"][0].split(".")[0] for item in flops})
    lines.append("%-18s %8s %8s %8s %8s" % ("unit", "injected", "masked", "healed", "failed"))
    for unit in units:
        group = [item for item in flops if item["fields"][0].split(".")[0] == unit]
        lines.append("%-18s %8d %8d %8d %8d" % (
            unit, len(group),
            sum(1 for item in group if not any(problem.startswith("outputs") for problem in item["problems"])),
            sum(1 for item in group if not item["problems"]), sum(1 for item in group if item["problems"])))

    # deskew rows split into used and unused, as their repair differs
    def kind_of(item):
        kind = item["fields"][-1]
        if kind == "deskew":
            return kind + (" unused" if item.get("check", {}).get("unused") == "1" else " used")
        return kind

    kinds = sorted({kind_of(item) for item in rams})
    lines.append("%-16s %5s %8s %8s %9s %8s %8s %8s %8s %10s" % (
        "RAM kind", "RAMs", "injected", "masked", "repaired", "restored", "swept", "counted", "failed", "median us"))
    for kind in kinds:
        group = [item for item in rams if kind_of(item) == kind]
        waits = sorted(int(item["check"]["wait_ps"]) for item in group if "check" in item)
        monitored = any(item.get("check", {}).get("writes", "-1") != "-1" for item in group)
        lines.append("%-16s %5d %8d %8d %9d %8d %8s %8d %8d %10.1f" % (
            kind, len({item["fields"][0] for item in group}), len(group),
            sum(1 for item in group if not any(problem.startswith("outputs") for problem in item["problems"])),
            sum(1 for item in group if item.get("repaired")),
            sum(1 for item in group if item.get("check", {}).get("restored") == "1"),
            sum(1 for item in group if item.get("swept")) if monitored else "-",
            sum(1 for item in group if item.get("counted")), sum(1 for item in group if item["problems"]),
            waits[len(waits) // 2] / 1e6 if waits else 0))
    histograms = [item for item in rams if item["fields"][-1] == "histogram"]
    if histograms:
        firsts = [item.get("first") or "unlogged" for item in histograms]
        lines.append("histogram first access after the upset: " + ", ".join(
            "%s %d" % (name, firsts.count(name)) for name in HISTOGRAM_ACCESSES + ("unlogged",) if name in firsts))
    lines += list(notes[:-1])
    for item in sorted(results.values(), key=lambda entry: entry["index"]):
        if item["problems"]:
            lines.append("FAIL %d %s %s: %s" % (item["index"], item["type"], " ".join(item["fields"]),
                                                "; ".join(item["problems"])))
    for failure in failures:
        lines.append("FAIL run: " + failure)
    lines += list(notes[-1:])
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write(text + "\n")


if __name__ == "__main__":
    sys.exit(main())
