#!/usr/bin/env python3
"""Summarizes the seeded bench runs of a speed grade.

    phase_runs.py PHASES LOG_DIR OUTPUT

PHASES is the list that speed_grade_design.py prints; each 'seeded' line names a run, whose log is
LOG_DIR/NAME.log with NAME the plusargs joined by commas, without the plus signs. A run passes when
its last line is BENCH PASS and no line says BENCH FAIL. A missing log fails, as does an empty
list. The output holds one line per run with its phase and verdict, then the verdict of all.
"""
import os
import re
import sys


def main():
    if len(sys.argv) != 4:
        print("FAIL phases: usage: phase_runs.py PHASES LOG_DIR OUTPUT")
        sys.exit(1)
    phases, log_dir, output = sys.argv[1:]
    lines = []
    failures = 0
    runs = 0
    for line in open(phases):
        match = re.match(r"^seeded (.+?)\s+register clock after a core edge: (.+)$", line.rstrip())
        if not match:
            continue
        run, phase = match.group(1).strip(), match.group(2)
        runs += 1
        name = ",".join(word.lstrip("+") for word in run.split())
        log = os.path.join(log_dir, name + ".log")
        if not os.path.exists(log):
            verdict, detail = "FAIL", f"no log {log}"
        else:
            text = [entry.rstrip() for entry in open(log, errors="replace") if entry.strip()]
            passed = bool(text) and text[-1] == "BENCH PASS" and not any(
                entry.startswith("BENCH FAIL") for entry in text)
            first = next((entry for entry in text if entry.startswith("BENCH MISMATCH")), "")
            verdict, detail = ("PASS", "") if passed else ("FAIL", first or f"no BENCH PASS, see {log}")
        if verdict == "FAIL":
            failures += 1
        lines.append(f"{verdict} {run:<30} phase {phase:>7}{'  ' + detail if detail else ''}")
    if runs == 0:
        lines.append("FAIL phases: no seeded run in " + phases)
    elif failures:
        lines.append(f"FAIL phases: {failures} of {runs} seeded runs failed")
    else:
        lines.append(f"phases PASS: {runs} seeded runs passed")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if runs == 0 or failures else 0)


if __name__ == "__main__":
    main()
