#!/usr/bin/env python3
"""Prints the port timing of a block's Liberty view by interface.

    liberty_ports.py VIEW.lib

For each interface: the largest setup and hold time at its inputs and the largest clock-to-output
time at its outputs, each at the first entry of its table (the smallest slew and load), in ns.
"""
import re
import sys

INTERFACES = [
    ("stream inputs", r"^(rec_in_t(data|valid|last|user)|tgt_t(data|valid)|rec_out_tready)\b"),
    ("stream outputs", r"^(rec_out_t(data|valid|last|user)|rec_in_tready|tgt_tready)\b"),
    ("drive input", r"^drv_ready\b"),
    ("drive outputs", r"^drv_(valid|data)\b"),
    ("register inputs", r"^reg_(req|we|addr|wdata)\b"),
    ("register outputs", r"^reg_(ack|rdata)\b"),
]


def block(text, start):
    depth = 1
    end = start
    while depth and end < len(text):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
        end += 1
    return text[start:end]


def main():
    if len(sys.argv) != 2:
        print("usage: liberty_ports.py VIEW.lib")
        sys.exit(2)
    text = open(sys.argv[1]).read()
    arcs = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        body = block(text, pin.end())
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = block(body, timing.end())
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", group)
            kind = kind.group(1) if kind else "combinational"
            tables = re.findall(r"values\s*\(([^;]*)\)\s*;", group)
            if not tables:
                continue
            first = min(float(re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)[0]) for table in tables[:1])
            arcs.setdefault(pin.group(1), []).append((kind, first))
    if not arcs:
        print(f"FAIL liberty-ports: no timing arc in {sys.argv[1]}")
        sys.exit(1)
    for name, pattern in INTERFACES:
        figures = {"setup": [], "hold": [], "clock-to-output": []}
        for pin, entries in arcs.items():
            if not re.match(pattern, pin):
                continue
            for kind, value in entries:
                if kind.startswith("setup"):
                    figures["setup"].append(value)
                elif kind.startswith("hold"):
                    figures["hold"].append(value)
                elif kind.startswith("rising_edge"):
                    figures["clock-to-output"].append(value)
        text_figures = ", ".join(f"{key} {max(values):.3f}" for key, values in figures.items() if values)
        if not text_figures:
            print(f"FAIL liberty-ports: no arc at the {name}")
            sys.exit(1)
        print(f"{name}: {text_figures}")


if __name__ == "__main__":
    main()
