#!/usr/bin/env python3
import re
import sys

ELEMENTS = [
    ("any(w0)", False, None, 0),
    ("up(r0,w1)", False, 0, 1),
    ("up(r1,w0)", False, 1, 0),
    ("down(r0,w1)", True, 0, 1),
    ("down(r1,w0)", True, 1, 0),
    ("any(r0)", False, 0, None),
]
TABLES = ["wave", "model"]
BACKGROUNDS = ["solid", "checker"]
LANES = 4
WORD_MASK = 0xFFFFFFFF
USAGE = ("usage: memory_test_check.py plusargs CASE | check CASE LOG | march NAME LOG CODE SECONDS"
         " | fault NAME CASE LOG CODE SECONDS")

MISMATCH = re.compile(
    r"^MEMTEST MISMATCH lane (\d) table (wave|model) word (\d+) address 0x([0-9a-f]{4}) bits ([0-9,]+) "
    r"element (\S+) background (solid|checker) read 0x([0-9a-fxz]{8}) expected 0x([0-9a-f]{8})$", re.I)
SUMMARY = re.compile(r"^MEMTEST SUMMARY (\d+) mismatches, lanes (\S+), tables (\S+), words (.*), bits (\S+)$")
FAULT = re.compile(r"^MEMTEST FAULT (\S+) forced on (\S+)$")
TIME = re.compile(r"^MEMTEST TIME (\d+) accesses in (\d+) reg_clk cycles, ([0-9.]+) ms at 25 MHz .*; derived (\d+) cycles "
                  r"x (\d+) accesses x (\d+) words x (\d+) backgrounds = (\d+) cycles, ([0-9.]+) ms$")
PERIOD = re.compile(r"^MEMTEST PERIOD (wave|model) (\d+) cycles, ack after (\d+)$")
HELD = re.compile(r"^MEMTEST STALL first access .* not acknowledged in (\d+) reg_clk cycles")
DONE = re.compile(r"^MEMTEST STALL first access completed (\d+) reg_clk cycles after the release$")


class CaseError(Exception):
    pass


def read_case(path):
    case = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            key, _, value = line.partition(" ")
            if key in case or not value:
                raise CaseError(f"{path}:{number}: '{line}' is repeated or has no value")
            case[key] = value.strip()
    for key in ("fault", "lane", "table", "bit", "words", "first"):
        if key not in case:
            raise CaseError(f"{path}: no '{key}' line")
    case["lane"] = int(case["lane"])
    case["bit"] = int(case["bit"])
    case["words"] = int(case["words"])
    first = re.match(r"lane (\d) table (wave|model) word (\d+) bits ([0-9,]+) element (\S+) background (solid|checker)$",
                     case["first"])
    if not first:
        raise CaseError(f"{path}: 'first' should read 'lane L table T word W bits B element E background G'")
    case["first"] = (int(first[1]), first[2], int(first[3]), first[4], first[5], first[6])
    if case["fault"] not in ("read0", "read1", "addr0", "addr1", "mask0", "mask1"):
        raise CaseError(f"{path}: unknown fault {case['fault']}")
    if case["table"] not in TABLES or not 0 <= case["lane"] < LANES:
        raise CaseError(f"{path}: no macro of lane {case['lane']} table {case['table']}")
    return case


def plusargs(case):
    return (f"+fault={case['fault']} +fault_lane={case['lane']} +fault_table={case['table']} "
            f"+fault_bit={case['bit']} +words={case['words']} +keep_going")


# one SRAM core, its cells as value and unknown bits
class Macro:
    def __init__(self, width, depth, fault=None, bit=None):
        self.width = width
        self.full = (1 << width) - 1
        self.cells = [(0, self.full)] * depth
        self.fault = fault
        self.bit = bit

    def address(self, address):
        if self.fault == "addr0":
            return address & ~(1 << self.bit)
        if self.fault == "addr1":
            return address | (1 << self.bit)
        return address

    def write(self, address, data, mask):
        if self.fault == "mask0":
            mask &= ~(1 << self.bit)
        if self.fault == "mask1":
            mask |= 1 << self.bit
        address = self.address(address)
        value, unknown = self.cells[address]
        self.cells[address] = ((value & ~mask | data & mask) & self.full, unknown & ~mask)

    def read(self, address):
        value, unknown = self.cells[self.address(address)]
        if self.fault in ("read0", "read1"):
            value = value & ~(1 << self.bit) | (int(self.fault[-1]) << self.bit)
            unknown &= ~(1 << self.bit)
        return value, unknown


def pattern(table, word, background, value):
    row = word if table == "wave" else word >> 1
    zero = 0 if background == "solid" else 0x55555555 if row % 2 == 0 else 0xAAAAAAAA
    return zero ^ WORD_MASK if value else zero


def hex_word(value, unknown):
    digits = ""
    for shift in range(28, -4, -4):
        x = unknown >> shift & 0xF
        digits += "x" if x else f"{value >> shift & 0xF:x}"
    return digits


def bit_list(bits):
    return ",".join(str(b) for b in range(32) if bits >> b & 1)


def model_march(case):
    macros = {}
    for lane in range(LANES):
        for table, width, depth in (("wave", 32, 512), ("model", 64, 256)):
            faulty = lane == case["lane"] and table == case["table"]
            macros[lane, table] = Macro(width, depth, case["fault"] if faulty else None, case["bit"])
    words = case["words"]
    mismatches = []
    for background in BACKGROUNDS:
        for table in TABLES:
            for name, down, read_value, write_value in ELEMENTS:
                for step in range(words):
                    word = words - 1 - step if down else step
                    if read_value is not None:
                        want = pattern(table, word, background, read_value)
                        for lane in range(LANES):
                            macro = macros[lane, table]
                            if table == "wave":
                                value, unknown = macro.read(word)
                            else:
                                value, unknown = macro.read(word >> 1)
                                shift = 32 * (word & 1)
                                value, unknown = value >> shift & WORD_MASK, unknown >> shift & WORD_MASK
                            bits = (value ^ want | unknown) & WORD_MASK
                            if bits:
                                mismatches.append((lane, table, word, bit_list(bits), name, background,
                                                   hex_word(value, unknown), f"{want:08x}"))
                    if write_value is not None:
                        data = pattern(table, word, background, write_value)
                        for lane in range(LANES):
                            if table == "wave":
                                macros[lane, table].write(word, data, WORD_MASK)
                            else:
                                mask = WORD_MASK << 32 if word & 1 else WORD_MASK
                                macros[lane, table].write(word >> 1, data << 32 | data, mask)
    return mismatches


def bit_ranges(bits):
    numbers = [int(b) for b in bits.split(",")]
    ranges = []
    for number in numbers:
        if ranges and ranges[-1][1] == number - 1:
            ranges[-1][1] = number
        else:
            ranges.append([number, number])
    return ",".join(str(a) if a == b else f"{a}-{b}" for a, b in ranges)


def describe(mismatch):
    lane, table, word, bits, element, background = mismatch[:6]
    text = f"lane {lane} {table} word {word} bits {bit_ranges(bits)} in {element}, {background}"
    if len(mismatch) > 6:
        text += f", read {mismatch[6]} expected {mismatch[7]}"
    return text


def check(case, log_path):
    try:
        lines = open(log_path).read().splitlines()
    except OSError as error:
        return [f"no log: {error}"], None
    problems = []
    seen = []
    summary = None
    fault_lines = []
    for line in lines:
        if line.startswith("MEMTEST MISMATCH"):
            found = MISMATCH.match(line)
            if not found:
                problems.append(f"unparsed line '{line}'")
                continue
            lane, table, word = int(found[1]), found[2], int(found[3])
            if int(found[4], 16) != (0x1000 if table == "wave" else 0x2000) | lane << 9 | word:
                problems.append(f"address 0x{found[4]} is not lane {lane} {table} word {word}")
            seen.append((lane, table, word, found[5], found[6], found[7], found[8].lower(), found[9].lower()))
        elif line.startswith("MEMTEST SUMMARY"):
            summary = SUMMARY.match(line)
            if not summary:
                problems.append(f"unparsed line '{line}'")
        elif line.startswith("MEMTEST FAULT"):
            fault_lines.append(FAULT.match(line))
    if "MEMTEST FAIL" not in lines:
        problems.append("the run did not fail")
    if "MEMTEST PASS" in lines:
        problems.append("the run passed")
    if len(fault_lines) != 1 or fault_lines[0] is None:
        problems.append("no single MEMTEST FAULT line")
    else:
        kind, site = fault_lines[0][1], fault_lines[0][2]
        net = {"r": "dr_r", "a": "ADDR_MUX", "m": "BM_MUX"}[case["fault"][0]]
        if (kind != case["fault"] or f"g_lane[{case['lane']}]." not in site
                or f"u_sram_{case['table']}." not in site or not site.endswith(f".{net}[{case['bit']}]")):
            problems.append(f"the fault went on {site} as {kind}")
    if summary is None:
        problems.append("no MEMTEST SUMMARY line")
    elif int(summary[1]) != len(seen):
        problems.append(f"the summary counts {summary[1]} mismatches, the log lists {len(seen)}")
    if not seen:
        problems.append("no mismatch named")
        return problems, None

    # lanes, tables and bits named
    lanes = sorted({m[0] for m in seen})
    tables = sorted({m[1] for m in seen})
    if lanes != [case["lane"]]:
        problems.append(f"names lanes {','.join(map(str, lanes))}, expected only lane {case['lane']}")
    if tables != [case["table"]]:
        problems.append(f"names tables {','.join(tables)}, expected only {case['table']}")
    if case["fault"][0] in "rm":
        bits = sorted({b for m in seen for b in m[3].split(",")}, key=int)
        if bits != [str(case["bit"] % 32)]:
            problems.append(f"names bits {','.join(bits)}, expected only bit {case['bit'] % 32}")

    # first mismatch as typed in the case
    if seen[0][:6] != case["first"]:
        problems.append(f"first mismatch {describe(seen[0])}, the case expects {describe(case['first'])}")

    # every mismatch as the model gives it
    modelled = model_march(case)
    if modelled and modelled[0][:6] != case["first"]:
        problems.append(f"the model's first mismatch is {describe(modelled[0])}, the case expects "
                        f"{describe(case['first'])}")
    for index, (got, want) in enumerate(zip(seen, modelled)):
        if got != want:
            problems.append(f"mismatch {index + 1} is {describe(got)}, the model gives {describe(want)}")
            break
    if len(seen) != len(modelled):
        problems.append(f"{len(seen)} mismatches in the log, the model gives {len(modelled)}")
    return problems, seen


def march_verdict(log_path, code):
    try:
        lines = open(log_path).read().splitlines()
    except OSError as error:
        return f"no log: {error}"
    stops = [line for line in lines if line.startswith(("MEMTEST FAIL", "MEMTEST MISMATCH", "ERROR"))]
    if code != 0 or stops or "MEMTEST PASS" not in lines:
        reason = stops[0] if stops else "no MEMTEST PASS"
        return f"exit {code}, {reason}, see {log_path}"
    times = [TIME.match(line) for line in lines if line.startswith("MEMTEST TIME")]
    if len(times) != 1 or times[0] is None:
        return f"no MEMTEST TIME line in {log_path}"
    time = times[0]
    accesses, cycles, ms = int(time[1]), int(time[2]), time[3]
    period, per_word, words, backgrounds, derived = (int(time[n]) for n in range(4, 9))
    derived_ms = time[9]
    if accesses != per_word * words * backgrounds or derived != period * accesses:
        return f"{accesses} accesses made, {per_word} x {words} words x {backgrounds} backgrounds expected"
    periods = [PERIOD.match(line) for line in lines if PERIOD.match(line)]
    if not periods:
        return f"no MEMTEST PERIOD line in {log_path}"
    text = (f"{accesses} accesses in {cycles} reg_clk cycles, {ms} ms at 25 MHz (derived {derived_ms} ms), period "
            + ", ".join(f"{p[1]} {p[2]} ack {p[3]}" for p in periods))
    held = [HELD.match(line) for line in lines if HELD.match(line)]
    done = [DONE.match(line) for line in lines if DONE.match(line)]
    if held or done:
        if len(held) != 1 or len(done) != 1:
            return f"stall lines missing in {log_path}"
        text += f", first access held {held[0][1]} cycles and done {done[0][1]} after the release"
    return None, text


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "plusargs":
        print(plusargs(read_case(sys.argv[2])))
        return 0
    if len(sys.argv) == 6 and sys.argv[1] == "march":
        name, log_path, code, seconds = sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5]
        result = march_verdict(log_path, code)
        if isinstance(result, str):
            print(f"FAIL memory-test {name}: {result}")
            return 1
        print(f"PASS memory-test {name}: {result[1]}, {seconds} s")
        return 0
    if len(sys.argv) in (4, 7) and sys.argv[1] in ("check", "fault"):
        if sys.argv[1] == "check":
            case_path, log_path = sys.argv[2], sys.argv[3]
            name, code, seconds = case_path.rsplit("/", 1)[-1].removesuffix(".case"), None, None
        else:
            name, case_path, log_path, code, seconds = sys.argv[2], sys.argv[3], sys.argv[4], int(sys.argv[5]), sys.argv[6]
        try:
            case = read_case(case_path)
        except (OSError, ValueError, CaseError) as error:
            print(f"FAIL memory-test {name}: {error}")
            return 1
        problems, seen = check(case, log_path)
        if code == 0:
            problems.insert(0, f"the bench passed with the fault, see {log_path}")
        if problems:
            for problem in problems:
                print(f"FAIL memory-test {name}: {problem}")
            return 1
        print(f"PASS memory-test {name}: {case['fault']} fails first at {describe(seen[0][:6])}, "
              f"{len(seen)} mismatches as modelled" + (f", {seconds} s" if seconds else ""))
        return 0
    print(USAGE, file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
