#!/usr/bin/env python3
"""Builds each unit testbench against one planted RTL fault and requires it to fail."""
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
BUILD = os.environ.get("MUTANT_BUILD", os.path.join(ROOT, "build", "ctl", "mutants"))

PACKAGE = ["rtl/pkg/ztrig_pkg.sv"]
DECISION = ["rtl/datapath/zhist.sv", "rtl/datapath/event_time.sv", "rtl/datapath/decision.sv"]
CONTROL = sorted("rtl/control/" + name for name in os.listdir(os.path.join(ROOT, "rtl", "control"))
                 if name.endswith(".sv"))
TMR = ["rtl/common/tmr_vote.sv", "rtl/common/tmr_copy.sv", "rtl/common/tmr_register.sv", "rtl/common/tmr_load_register.sv",
       "rtl/common/kept_register.sv"]
COMMON = TMR + ["rtl/common/tmr_sample_register.sv", "rtl/common/ecc_table_ram.sv"]
HISTOGRAM = TMR + ["rtl/control/ctrl_phase.sv", "rtl/control/histogram_ram.sv", "rtl/control/histogram_rmw.sv"]
ECC = TMR + ["rtl/control/ctrl_phase.sv", "rtl/control/tmr_counter.sv", "rtl/control/ecc_counters.sv"]

# name, file, replacements, testbench, its sources
MUTANTS = [
    ("tie to the upper z bin", "rtl/datapath/zhist.sv",
     [("key[a] <= in_bin[a] ? {entries, ~bin[a]} : 9'd0;", "key[a] <= in_bin[a] ? {entries, bin[a]} : 9'd0;")],
     "tb_decision", PACKAGE + DECISION),
    ("clear drops the update of its cycle", "rtl/control/tmr_counter.sv",
     [("next = clear ? WIDTH'(step) : sum[WIDTH-1:0] | {WIDTH{sum[WIDTH]}};",
       "next = clear ? '0 : sum[WIDTH-1:0] | {WIDTH{sum[WIDTH]}};")],
     "tb_register_file", PACKAGE + COMMON + CONTROL),
    ("history RAMs counted as readout buffer", "rtl/control/ecc_counters.sv",
     [("    if (ram < 8'd136)", "    if (ram < 8'd137)")],
     "tb_register_file", PACKAGE + COMMON + CONTROL),
    ("fixed ECC stream counted in the next unit", "rtl/control/ecc_counters.sv",
     [("? FIXED_UNIT : unit_of(ram);", "? FIXED_UNIT + 1 : unit_of(ram);")],
     "tb_ecc_counters", PACKAGE + ECC),
    ("shared table counter wraps instead of saturating", "rtl/control/ecc_counters.sv",
     [("table_next = clear ? 16'd0 : table_sum[15:0] | {16{table_sum[16]}};",
       "table_next = clear ? 16'd0 : table_sum[15:0];")],
     "tb_ecc_counters", PACKAGE + ECC),
    ("table write-back not killed by a host write", "rtl/control/table_access.sv",
     [("      scrub_next.killed = 1'b1;\n  end", "      scrub_next.killed = scrub.killed;\n  end")],
     "tb_register_file", PACKAGE + COMMON + CONTROL),
    ("table write beside a datapath read", "rtl/control/table_access.sv",
     [("    return !busy[phase];", "    return busy == busy;")],
     "tb_register_file", PACKAGE + COMMON + CONTROL),
    ("histogram read-modify-write without bypass", "rtl/control/histogram_rmw.sv",
     [("bypassed = match || older_match;", "bypassed = 1'b0;"),
      ("    if (match)\n", "    if (1'b0)\n"),
      ("    else if (older_match)\n", "    else if (1'b0)\n")],
     "tb_histogram", PACKAGE + HISTOGRAM),
    ("histogram sweep not killed by the datapath", "rtl/control/histogram_rmw.sv",
     [("killed <= in_flight || (computed.valid && computed.bin == sweep_word);", "killed <= 1'b0;"),
      ("        killed <= 1'b1;\n", "        killed <= killed;\n")],
     "tb_histogram", PACKAGE + HISTOGRAM),
    ("host read does not yield to a write-back", "rtl/control/histogram_rmw.sv",
     [("                  || (state == SWEEP_PENDING && !killed && sweep_word == host_address[5:0]);",
       "                  ;")],
     "tb_histogram", PACKAGE + HISTOGRAM),
    ("host read not held before a write", "rtl/control/histogram_rmw.sv",
     [("                  || (tag[2].valid && !tag[2].sweep && tag[2].bin == host_address[5:0])\n", "")],
     "tb_histogram", PACKAGE + HISTOGRAM),
    ("histogram host port keeps its word when not read", "rtl/control/histogram_ram.sv",
     [("    else\n      port_b_read_data <= '0;\n", "")],
     "tb_histogram", PACKAGE + HISTOGRAM),
    ("per-bunch count wraps instead of saturating", "rtl/control/histogram_rmw.sv",
     [("computed_count = incremented[23:0] | {24{incremented[24]}};", "computed_count = incremented[23:0];")],
     "tb_register_file", PACKAGE + COMMON + CONTROL),
    ("bunch counters wrap instead of saturating", "rtl/control/bunch_slot.sv",
     [("sum[7:0] | {8{sum[8]}}", "sum[7:0]")],
     "tb_register_file", PACKAGE + COMMON + CONTROL),
]


def run_mutant(index, name, path, replacements, bench, sources):
    work = os.path.join(BUILD, "m%d" % index)
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    for old, new in replacements:
        if text.count(old) != 1:
            return "NOT PLANTED", "a line of the fault is not found exactly once in " + path
        text = text.replace(old, new)
    mutated = os.path.join(work, os.path.basename(path))
    with open(mutated, "w") as handle:
        handle.write(text)
    files = [mutated if source == path else os.path.join(ROOT, source) for source in sources]
    files.append(os.path.join(HERE, bench + ".sv"))
    build = subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-INITIALDLY",
                            "-j", "2", "-Mdir", os.path.join(work, "obj"), "--top-module",
                            bench, "-o", bench] + files, capture_output=True, text=True)
    if build.returncode != 0:
        return "NOT BUILT", build.stderr.strip().splitlines()[-1] if build.stderr else "build failed"
    try:
        result = subprocess.run([os.path.join(work, "obj", bench)], capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return "CAUGHT", "time-out"
    failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    if failures:
        return "CAUGHT", failures[0]
    return "MISSED", "the testbench passed"


def main():
    missed = 0
    for index, mutant in enumerate(MUTANTS):
        status, detail = run_mutant(index, *mutant)
        print("%-12s %-45s %s" % (status, mutant[0], detail))
        if status != "CAUGHT":
            missed += 1
    print("%d caught, %d not caught" % (len(MUTANTS) - missed, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
