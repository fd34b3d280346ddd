#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The RTL ties scan_out low and the layout stitches the chains onto it, so the
# port leaves the comparison and its nets stay behind as a plain wire.
header = re.search(r"\bmodule\s+gsp\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"{source}: no module gsp header")
ports = [name.strip() for name in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: module gsp has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

text, count = re.subn(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit(f"{source}: expected one declaration of scan_out, found {count}")

open(target, "w").write(text)
