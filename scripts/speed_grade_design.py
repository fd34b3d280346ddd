#!/usr/bin/env python3
"""Writes the design file of a speed grade from that of the patched copy, and lists the phases of
the register clock that its bench runs and its seeded runs hold.

    speed_grade_design.py SOURCE PERIOD_NS CLAIMED RUNS OUT

The core clock's period and target become PERIOD_NS and the throughput goal claims CLAIMED; the
bench list stays that of SOURCE, since the sign-off takes at most twelve runs and adds
+period_ns of the first clock to each. RUNS lists the seeded runs of the speed grade, one run's
plusargs a line ('#' starts a comment), which the project's own phase check runs; a run listed
twice, or one that SOURCE already has, stops the script. For every run the register clock's rising
edge is printed as the time after a core clock's rising edge, where the two periods are multiples.
"""
import json
import re
import sys


def fail(text):
    print(f"FAIL speed-grade design: {text}")
    sys.exit(1)


def phase_ns(run, period, reg_period):
    # The bench raises the core clock first after period - round(period / 2) ns, and the register
    # clock at 5.1 + 3.7 * (seed % 9) ns; the seed is 1 unless the run names one.
    ratio = reg_period / period
    if abs(ratio - round(ratio)) > 1e-9:
        return None
    seed = 1
    match = re.search(r"\+seed=(\d+)", run)
    if match:
        seed = int(match.group(1))
    core_first = period - round(period * 500.0) / 1000.0
    reg_first = 5.1 + 3.7 * (seed % 9)
    return (reg_first - core_first) % period


def read_runs(path):
    runs = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if line:
            runs.append(" ".join(line.split()))
    return runs


def main():
    if len(sys.argv) != 6:
        fail("usage: speed_grade_design.py SOURCE PERIOD_NS CLAIMED RUNS OUT")
    source, period_text, claimed, runs_file, out = sys.argv[1:]
    period = float(period_text)
    design = json.load(open(source))

    bench_runs = list(design["bench"]["plusargs"])
    seeded = read_runs(runs_file)
    if not seeded:
        fail(f"{runs_file} lists no run")
    for index, run in enumerate(seeded):
        if run in bench_runs or run in seeded[:index]:
            fail(f"the run '{run}' is listed twice or already in {source}")

    core = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    reg = [clock for clock in design["clocks"] if clock["port"] == "reg_clk"]
    if len(core) != 1 or len(reg) != 1:
        fail(f"{source} does not name core_clk and reg_clk once each")
    core[0]["period_ns"] = period
    core[0]["target_ns"] = period
    design["goal"]["claimed"] = float(claimed)
    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    for kind, runs in (("bench", bench_runs), ("seeded", seeded)):
        for run in runs:
            phase = phase_ns(run, period, reg[0]["period_ns"])
            text = "drifts" if phase is None else f"{phase:.1f} ns"
            print(f"{kind} {run:<32} register clock after a core edge: {text}")


if __name__ == "__main__":
    main()
