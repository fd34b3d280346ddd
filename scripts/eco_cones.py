"""Fan-in cones of the changed registers of a patched netlist, as a patch for a routed database.

Reads the synthesized netlist of the patched RTL and that of the frozen RTL, with the cells' LEF
for pin directions. Every register, clock gate or other named cell of the patched netlist that
the frozen one lacks is new, and the named cells given on the command line have a changed input
function. The cones of their inputs are copied whole. A cone stops at ports, at macros and at
every named cell that both netlists hold (registers, clock gates, reset multiplexers), because
the database has those under the same names. Generated gate and net names differ between two
syntheses and are never matched.

Output lines, one a cell or a pin:
    cell NAME MASTER              a cell to add
    pin NAME PIN NET              connect a pin of an added cell to a net of the patch
    drive NET INSTANCE PIN        the net of the patch is the existing net at that output pin
    port NET PORT                 the net of the patch is the existing net behind that port
    input INSTANCE PIN NET        reconnect an input pin of a changed cell to a net of the patch
    tied INSTANCE PIN MASTER      an input pin of a changed cell that stays on its tie cell
"""

import re
import sys

GENERATED = re.compile(r"^_\d+_$")


def plain(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_directions(lefs):
    directions = {}
    macro = pin = None
    for path in lefs:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def read_netlist(path):
    cells = {}
    ports = {}
    current = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", line)
            if match:
                base = plain(match.group(5))
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{base}[{bit}]"] = match.group(1)
                else:
                    ports[base] = match.group(1)
                continue
            if re.match(r"^\s*assign\b", line):
                sys.exit(f"FAIL eco-cones: {path} has an assign, which this reader does not follow: {line.strip()}")
            match = re.match(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\($", line)
            if match:
                current = {"master": match.group(1), "pins": {}}
                cells[plain(match.group(2))] = current
                continue
            match = re.match(r"^\s*\.(\w+)\((.*)\),?$", line)
            if match and current is not None:
                text = match.group(2).strip()
                if text.startswith("{"):
                    # a macro's bus, most significant bit first
                    bits = [plain(bit) for bit in re.findall(r"\\\S+\s|[^\s,{}]+", text[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        current["pins"][f"{match.group(1)}[{index}]"] = bit
                elif text:
                    current["pins"][match.group(1)] = plain(text)
                continue
            if line.strip() == ");":
                current = None
    return cells, ports


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: eco_cones.py PATCHED.v FROZEN.v OUTPUT CHANGED_PATTERNS LEF...")
    patched_path, frozen_path, output_path, changed_text = sys.argv[1:5]
    directions = read_directions(sys.argv[5:])
    cells, ports = read_netlist(patched_path)
    frozen, _ = read_netlist(frozen_path)
    changed_patterns = [re.compile(pattern) for pattern in changed_text.split()]

    def direction(cell, pin):
        master = cells[cell]["master"]
        if master not in directions or pin not in directions[master]:
            sys.exit(f"FAIL eco-cones: no LEF direction for {master}/{pin}")
        return directions[master][pin]

    drivers = {}
    for cell, data in cells.items():
        for pin, net in data["pins"].items():
            if direction(cell, pin) == "OUTPUT":
                drivers[net] = (cell, pin)

    def kept(cell):
        return not GENERATED.match(cell) and cell in frozen

    new_cells = [cell for cell in cells if not GENERATED.match(cell) and cell not in frozen]
    changed = [cell for cell in cells if kept(cell) and any(p.search(cell) for p in changed_patterns)]
    for pattern in changed_patterns:
        if not any(pattern.search(cell) for cell in changed):
            sys.exit(f"FAIL eco-cones: the changed-cell pattern {pattern.pattern} matches no kept cell")
    removed = [cell for cell in frozen if not GENERATED.match(cell) and cell not in cells]
    if removed:
        sys.exit(f"FAIL eco-cones: the patched netlist drops {len(removed)} named cells, such as {removed[0]}")

    # walk the cones back from every input of a new or changed cell
    added = set(new_cells)
    boundary = {}
    stack = []
    ties = ("sg13g2_tiehi", "sg13g2_tielo")
    for cell in new_cells + changed:
        for pin, net in cells[cell]["pins"].items():
            if direction(cell, pin) != "INPUT":
                continue
            if cell in changed and net in drivers and cells[drivers[net][0]]["master"] in ties:
                continue
            stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            if net in drivers and ports[net] == "output":
                boundary[net] = ("port", net)
                continue
            if ports[net] == "input":
                boundary[net] = ("port", net)
                continue
        if net not in drivers:
            sys.exit(f"FAIL eco-cones: net {net} has no driver in {patched_path}")
        cell, pin = drivers[net]
        master = cells[cell]["master"]
        if kept(cell) or master.startswith("RM_"):
            boundary[net] = ("drive", cell, pin)
            continue
        if cell in added and cell in new_cells:
            continue
        if not GENERATED.match(cell) and cell not in added:
            sys.exit(f"FAIL eco-cones: named cell {cell} in a cone is neither new nor in the frozen netlist")
        added.add(cell)
        for pin, source in cells[cell]["pins"].items():
            if direction(cell, pin) == "INPUT":
                stack.append(source)

    # nets of the patch are named after their cell and pin, so no generated name reaches the database
    def patch_net(net):
        if net in boundary:
            return "eco_" + re.sub(r"[^\w.\[\]]", "_", net)
        cell, pin = drivers[net]
        return "eco_" + re.sub(r"[^\w.\[\]]", "_", cell) + "_" + pin

    lines = []
    used = set()
    for cell in sorted(added):
        lines.append(f"cell {{eco_{cell}}} {cells[cell]['master']}" if GENERATED.match(cell)
                     else f"cell {{{cell}}} {cells[cell]['master']}")
    for cell in sorted(added):
        target = f"eco_{cell}" if GENERATED.match(cell) else cell
        for pin, net in sorted(cells[cell]["pins"].items()):
            lines.append(f"pin {{{target}}} {pin} {{{patch_net(net)}}}")
            used.add(net)
    # A changed cell's pin that is tied, or driven by a kept cell, keeps its net in the database.
    for cell in sorted(changed):
        for pin, net in sorted(cells[cell]["pins"].items()):
            if direction(cell, pin) != "INPUT":
                continue
            if net in boundary and boundary[net][0] == "drive" and kept(boundary[net][1]):
                continue
            source = cells[drivers[net][0]]["master"] if net in drivers else ""
            if source in ties:
                lines.append(f"tied {{{cell}}} {pin} {source}")
                continue
            lines.append(f"input {{{cell}}} {pin} {{{patch_net(net)}}}")
            used.add(net)
    for net in sorted(used):
        if net in boundary:
            entry = boundary[net]
            if entry[0] == "port":
                lines.append(f"port {{{patch_net(net)}}} {{{entry[1]}}}")
            else:
                lines.append(f"drive {{{patch_net(net)}}} {{{entry[1]}}} {entry[2]}")
    with open(output_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    masters = {}
    for cell in added:
        masters[cells[cell]["master"]] = masters.get(cells[cell]["master"], 0) + 1
    print(f"eco-cones: {len(new_cells)} new named cells, {len(changed)} changed cells, "
          f"{len(added)} cells to add, {len(boundary)} boundary nets")
    for master in sorted(masters):
        print(f"eco-cones: {masters[master]:5d} {master}")


main()
