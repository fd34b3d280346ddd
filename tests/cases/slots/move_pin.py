import re
import sys

source, target, port, shift = sys.argv[1:]

text = open(source).read()
scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
pins = re.search(r"^PINS \d+ ;\n.*?^END PINS", text, re.M | re.S)

# placement of the one pin, moved in x
pattern = rf"(^\s*- {re.escape(port)} \+ NET [^;]*\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \))"
moved, count = re.subn(pattern, lambda match: f"{match[1]}{int(match[2]) + round(float(shift) * scale)}{match[3]}",
                       pins.group(0), flags=re.M)
if count != 1:
    sys.exit(f"move_pin: {source} holds {count} placements of pin {port}")

with open(target, "w") as output:
    output.write(text[:pins.start()] + moved + text[pins.end():])
print(f"move_pin: {port} moved by {shift} um in x into {target}")
