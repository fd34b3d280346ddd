"""Writes the [frozen] table of gsp_eco from the start and final DEF of the frame status ECO.

Every cell of the start DEF that the final DEF lacks is a removed cell, and every added flop,
clock gate and clock buffer is a new sink or cell of the clock tree. Both are listed by name, as
the frozen check prints them.
"""

import re
import sys


def components(path):
    cells = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match.group(1).replace("\\", "")] = match.group(2)
    if not cells:
        sys.exit(f"FAIL eco-frozen: no components in {path}")
    return cells


def quoted(names):
    return "".join(f'    "{name}",\n' for name in sorted(names))


def main():
    start_path, final_path, output = sys.argv[1:4]
    start = components(start_path)
    final = components(final_path)
    removed = [name for name in start if name not in final]
    moved_master = [name for name in start if name in final and final[name] != start[name]]
    clock = [name for name, master in final.items() if name not in start
             and (re.match(r"sg13g2_(sdfrbp|sdfrbpq|slgcp)_", master) or name.startswith("eco_clock_"))]
    with open(output, "w") as stream:
        stream.write(
            "# Written by scripts/eco_frozen.py from the start and final DEF of the frame status ECO.\n"
            "[frozen]\n"
            f'start = "{start_path}"\n'
            'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]\n'
            'reason = "release 1.2 adds FRAME_STATUS to the routed database of release 1.1, which keeps its '
            'ports, pins, outline, placed cells and clock tree. The cells removed are the old fan-in cone of '
            'the read data register, u_regs.core_rdata, which drives nothing once the cone of the patched '
            'RTL takes its place. The clock tree gains the 36 frame status flops, their two clock gates and '
            'the buffers between each gate and its flops, four under the count gate and one under the '
            'sample gate"\n'
            "except = [\n"
            f"    # removed: the old read data cone ({len(removed)} cells)\n"
            f"{quoted(removed)}"
            f"    # added to the clock tree ({len(clock)} cells)\n"
            f"{quoted(clock)}"
            "]\n")
    print(f"eco-frozen: {len(removed)} removed, {len(clock)} added to the clock tree, "
          f"{len(moved_master)} resized")


main()
