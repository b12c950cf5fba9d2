# ============================================================================
# fill_check.py
# Every bench run of the slice's RTL with fill counts checked against bitmaps
# ============================================================================
#
# Runs the bench built with tb/sbuf_fill_check.sv bound into the slice once
# for each plusargs entry of the design file's bench, as the sign-off's bench
# check runs it, and then once for each line of a fault file, whose runs must
# fail on the fill count of the bank that the line names.
#
# A bench run passes when it exits 0, its last BENCH line is BENCH PASS, no
# line holds %Error, and its FILL CHECK summary shows comparisons in every
# bank and no mismatch. A missing summary, an unparsed fault line, a crash
# or a time-out fails.

import argparse
import json
import os
import re
import subprocess
import sys

SUMMARY = re.compile(r"^FILL CHECK comparisons (\d+) nonzero (\d+) mismatches (\d+) banks_unchecked (\d+)$")
FAULT   = re.compile(r"^(\+test=\S+(?: \+\S+)*) \+fill_fault_bank=(\d+) \+fill_fault_cycle=(\d+)$")


def run(binary, args, log, timeout):
    command = [binary, "+verilator+seed+1"] + args
    with open(log + ".cmd", "w") as handle:
        handle.write(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, text=True)
    except subprocess.TimeoutExpired:
        return None, ""
    with open(log, "w") as handle:
        handle.write(result.stdout)
    return result.returncode, result.stdout


def name_of(entry):
    return entry.replace("+", "").replace(" ", ",")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    options = parser.parse_args()

    os.makedirs(options.work, exist_ok=True)
    with open(options.design) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    entries = design["bench"]["plusargs"]
    if not entries:
        print("FAIL  the design file names no bench run")
        return 1

    failed = []
    for entry in entries:
        name = name_of(entry)
        log = os.path.join(options.work, name + ".log")
        status, text = run(options.binary, entry.split() + ["+period_ns=%s" % period], log, options.timeout)
        if status is None:
            print("FAIL  %s: timed out after %d s" % (name, options.timeout))
            failed.append(name)
            continue
        lines = text.splitlines()
        bench = [line for line in lines if line.startswith("BENCH ")]
        errors = [line for line in lines if "%Error" in line]
        summary = [SUMMARY.match(line) for line in lines if line.startswith("FILL CHECK")]
        problems = []
        if status != 0:
            problems.append("exit %d" % status)
        if not bench or bench[-1] != "BENCH PASS":
            problems.append("last BENCH line %r" % (bench[-1] if bench else None))
        if errors:
            problems.append(errors[0].strip())
        if len(summary) != 1 or summary[0] is None:
            problems.append("no FILL CHECK summary that parses")
        else:
            compared, nonzero, mismatches, unchecked = (int(value) for value in summary[0].groups())
            if mismatches != 0:
                problems.append("%d mismatches" % mismatches)
            if unchecked != 0 or compared == 0:
                problems.append("%d banks never compared" % unchecked)
        if problems:
            print("FAIL  %s: %s (%s)" % (name, "; ".join(problems), log))
            failed.append(name)
        else:
            print("PASS  %s: %d comparisons, %d with a nonzero count, 0 mismatches" % (name, compared, nonzero))

    faults = 0
    with open(options.faults) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = FAULT.match(line)
            if not match:
                print("FAIL  %s line %d does not parse: %r" % (options.faults, number, line))
                failed.append("fault line %d" % number)
                continue
            faults += 1
            bank = int(match.group(2))
            name = "fault_" + name_of(line)
            log = os.path.join(options.work, name + ".log")
            status, text = run(options.binary, line.split() + ["+period_ns=%s" % period], log, options.timeout)
            expected = re.compile(r"fill count of bank %d is \d+, its bitmap holds \d+" % bank)
            if status is not None and status != 0 and expected.search(text):
                print("PASS  bad input %s: failed on bank %d's fill count, as it must" % (line, bank))
            else:
                print("FAIL  bad input %s: no failure on bank %d's fill count (%s)" % (line, bank, log))
                failed.append(name)
    if faults == 0:
        print("FAIL  %s holds no bad input" % options.faults)
        failed.append("faults")

    if failed:
        print("FILL CHECK FAIL: %s" % " ".join(failed))
        return 1
    print("FILL CHECK PASS: %d bench runs, %d bad inputs" % (len(entries), faults))
    return 0


if __name__ == "__main__":
    sys.exit(main())
