#!/usr/bin/env python3
# Register load rates on the workload

import argparse
import os
import re
import sys
import time
from collections import defaultdict

BENCH_DUT = "jerez_ogf_tb.dut"
INDEX = re.compile(r"\[(-?\d+)\]")
FRAME_START = re.compile(r"(\d+(?:\.\d+)?) ns frame (\d+) starts at edge (\d+)")
FRAME_END = re.compile(r"frame (\d+) complete at edge (\d+)")
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
DIMS = re.compile(r"^LOADRATE dims (\S+) (\d+) (\d+)((?: -?\d+ -?\d+)*)\s*$")
PROGRESS_EDGES = 10_000


class Failure(Exception):
    pass


def say(text):
    print(f"load_rates: {text}", file=sys.stderr, flush=True)


# Read the RTL

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def skip_group_back(text, position, opening, closing):
    """Index of the opening bracket that matches the closing one at position."""
    depth = 0
    while position >= 0:
        if text[position] == closing:
            depth += 1
        elif text[position] == opening:
            depth -= 1
            if depth == 0:
                return position
        position -= 1
    return -1


def skip_group_forward(text, position, opening, closing):
    """Index just past the closing bracket that matches the opening one at position."""
    depth = 0
    while position < len(text):
        if text[position] == opening:
            depth += 1
        elif text[position] == closing:
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    return -1


def block_end(text, start, where):
    """End of the statement of an always_ff that starts at start."""
    head = re.match(r"\s*begin\b", text[start:])
    if not head:
        raise Failure(f"{where}: an always_ff without begin, which this script does not read")
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return start + token.end()
    raise Failure(f"{where}: an always_ff without its end")


def assigned_names(body):
    """Root names on the left of each nonblocking assignment in body."""
    names = set()
    for arrow in re.finditer(r"<=", body):
        position = arrow.start() - 1
        while position >= 0 and body[position].isspace():
            position -= 1
        while position >= 0 and body[position] == "]":
            position = skip_group_back(body, position, "[", "]") - 1
            while position >= 0 and body[position].isspace():
                position -= 1
        end = position + 1
        while position >= 0 and (body[position].isalnum() or body[position] in "_."):
            position -= 1
        target = body[position + 1:end]
        if not re.match(r"^[A-Za-z_]\w*(\.\w+)*$", target):
            continue
        before = body[:position + 1].rstrip()
        word = re.search(r"(\w+)$", before)
        if before and before[-1] not in ";):" and not (word and word.group(1) in ("begin", "else", "end")):
            continue
        if before.endswith("::"):
            continue
        names.add(target.split(".")[0])
    return names


def read_rtl(folder):
    """Modules of the RTL: registers with their clocks, and instances."""
    modules = {}
    files = sorted(name for name in os.listdir(folder) if name.endswith((".sv", ".v")))
    if not files:
        raise Failure(f"no RTL files in {folder}")
    texts = {}
    for name in files:
        with open(os.path.join(folder, name)) as handle:
            texts[name] = strip_comments(handle.read())
    for name, text in texts.items():
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[module.group(1)] = {"file": name, "text": module.group(2), "registers": {}, "instances": {}}

    # find the registers and their clocks
    for module_name, module in modules.items():
        text = module["text"]
        other = re.search(r"\balways_latch\b|\balways\s*@\s*\([^)]*\b(posedge|negedge)\b", text)
        if other:
            raise Failure(f"{module['file']}:{module_name}: {other.group(0)} holds state that this script does not read")
        for block in re.finditer(r"\balways_ff\s*@\s*\(([^)]*)\)", text):
            where = f"{module['file']}:{module_name}"
            clock = re.search(r"posedge\s+(\w+)", block.group(1))
            if not clock:
                raise Failure(f"{where}: an always_ff without a posedge clock")
            body = text[block.end():block_end(text, block.end(), where)]
            for register in assigned_names(body):
                known = module["registers"].get(register)
                if known and known != clock.group(1):
                    raise Failure(f"{where}: {register} is loaded on both {known} and {clock.group(1)}")
                module["registers"][register] = clock.group(1)

    # find the instances of RTL modules
    for module in modules.values():
        text = module["text"]
        for child in modules:
            for use in re.finditer(r"\b" + child + r"\b", text):
                position = use.end()
                while position < len(text) and text[position].isspace():
                    position += 1
                if text.startswith("#", position):
                    position = text.index("(", position)
                    position = skip_group_forward(text, position, "(", ")")
                instance = re.match(r"\s*(\w+)\s*(\[[^\]]*\])?\s*\(", text[position:])
                if instance:
                    module["instances"][instance.group(1)] = child
    return modules


# Read the dump

def read_header(handle, path):
    """Scopes and variables of a VCD up to its definitions' end."""
    scopes = defaultdict(list)
    stack = []
    timescale = None
    line_number = 0
    pending = ""
    for line in handle:
        line_number += 1
        pending += " " + line.strip()
        if "$end" not in pending and not pending.strip().startswith("$enddefinitions"):
            continue
        words = pending.split()
        pending = ""
        if not words:
            continue
        keyword = words[0]
        if keyword == "$scope":
            stack.append(words[2])
        elif keyword == "$upscope":
            if not stack:
                raise Failure(f"{path}:{line_number}: $upscope outside a scope")
            stack.pop()
        elif keyword == "$var":
            if len(words) < 6:
                raise Failure(f"{path}:{line_number}: cannot read {' '.join(words)}")
            scopes[".".join(stack)].append((words[4], words[3], int(words[2])))
        elif keyword == "$timescale":
            timescale = " ".join(words[1:-1])
        elif keyword == "$enddefinitions":
            return scopes, timescale, line_number
    raise Failure(f"{path}: no $enddefinitions, the dump ends in its header")


def child_scopes(scopes, path):
    prefix = path + "."
    children = set()
    for scope in scopes:
        if scope.startswith(prefix):
            children.add(scope[len(prefix):].split(".")[0])
    return sorted(children)


def find_registers(modules, scopes, dut):
    """Every register variable below dut: (path, scope, clock path)."""
    instantiated = {child for module in modules.values() for child in module["instances"].values()}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise Failure(f"cannot tell the top module of the RTL among {tops}")
    if dut not in scopes:
        raise Failure(f"the header has no scope {dut}")
    registers = []
    instances = []

    # walk the instances, and the generate blocks within each
    def walk(scope, module_name, instance_scope):
        module = modules[module_name]
        if scope == instance_scope:
            instances.append((scope, module_name))
            variables = {name.split("[")[0] for name, _, _ in scopes.get(scope, [])}
            for register, clock in sorted(module["registers"].items()):
                if register not in variables:
                    found = [child for child in generate_holders(scope, module, register)]
                    if not found:
                        raise Failure(f"register {register} of {module_name} is not in the dump's scope {scope}")
                    for holder in found:
                        registers.append((holder + "." + register, holder, clock_path(holder, clock, scope)))
                    continue
                registers.append((scope + "." + register, scope, clock_path(scope, clock, scope)))
        for child in child_scopes(scopes, scope):
            base = child.split("[")[0]
            if base in module["instances"]:
                walk(scope + "." + child, module["instances"][base], scope + "." + child)
            elif base not in {name.split("[")[0] for name, _, _ in scopes.get(scope, [])}:
                walk(scope + "." + child, module_name, instance_scope)

    def generate_holders(scope, module, register):
        holders = []
        pending = [scope]
        while pending:
            current = pending.pop()
            for child in child_scopes(scopes, current):
                if child.split("[")[0] in module["instances"]:
                    continue
                path = current + "." + child
                if any(name.split("[")[0] == register for name, _, _ in scopes.get(path, [])):
                    holders.append(path)
                pending.append(path)
        return sorted(holders)

    def clock_path(holder, clock, scope):
        for candidate in (holder, scope):
            if any(name == clock for name, _, _ in scopes.get(candidate, [])):
                return candidate + "." + clock
        raise Failure(f"clock {clock} of {holder} is not in the dump")

    walk(dut, tops[0], dut)
    return registers, instances


# Run the commands

def command_header(arguments):
    with open(arguments.output, "w") as handle:
        handle.write("module load_rate_header;\n")
        handle.write("  initial begin\n")
        handle.write(f'    $dumpfile("{arguments.dump}");\n')
        handle.write(f"    $dumpvars(0, {arguments.scope});\n")
        handle.write("    #1 $finish;\n")
        handle.write("  end\n")
        handle.write("endmodule\n")
    say(f"header dump module {arguments.output}")


def command_dumper(arguments):
    say(f"reading the RTL in {arguments.rtl}")
    modules = read_rtl(arguments.rtl)
    say(f"{len(modules)} modules, {sum(len(m['registers']) for m in modules.values())} register variables")
    with open(arguments.header) as handle:
        scopes, _, _ = read_header(handle, arguments.header)
    registers, instances = find_registers(modules, scopes, arguments.scope)
    say(f"{len(registers)} register variables in {len(instances)} instances below {arguments.scope}")
    clocks = {clock for _, _, clock in registers} | {arguments.scope + "." + arguments.clock}

    # add the highest name of each clock net, which names it in the table
    codes = {}
    for scope, entries in scopes.items():
        for name, code, _ in entries:
            codes[scope + "." + name] = code
    clock_codes = {codes[clock] for clock in clocks}
    for name in sorted(codes, key=lambda path: (path.count("."), path)):
        if codes[name] in clock_codes and name.startswith(arguments.scope + "."):
            clocks.add(name)
            clock_codes.discard(codes[name])
    clocks = sorted(clocks)

    # write dimensions into the log, then registers and clocks into the dump
    with open(arguments.output, "w") as handle:
        handle.write("module load_rate_dump;\n")
        handle.write("  initial begin\n")
        for path, _, _ in registers:
            handle.write(f'    $write("LOADRATE dims {path} %0d %0d", $dimensions({path}), $unpacked_dimensions({path}));\n')
            handle.write(f"    for (int d = 1; d <= $dimensions({path}); d++)\n")
            handle.write(f'      $write(" %0d %0d", $left({path}, d), $right({path}, d));\n')
            handle.write('    $write("\\n");\n')
        handle.write(f'    $dumpfile("{arguments.dump}");\n')
        handle.write("    $dumpvars(0,\n")
        items = clocks + [path for path, _, _ in registers]
        handle.write(",\n".join(f"      {item}" for item in items))
        handle.write(");\n")
        handle.write("  end\n")
        handle.write("endmodule\n")
    with open(arguments.registers, "w") as handle:
        handle.write("# register\tinstance\tclock\n")
        for path, scope, clock in registers:
            handle.write(f"{path}\t{scope}\t{clock}\n")
    say(f"dump module {arguments.output}, register list {arguments.registers}")


def read_log(path, frame):
    dims = {}
    start = end = printed = None
    passed = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("LOADRATE dims"):
                match = DIMS.match(line)
                if not match:
                    raise Failure(f"{path}: cannot read {line.strip()}")
                numbers = [int(word) for word in match.group(4).split()]
                ranges = list(zip(numbers[0::2], numbers[1::2]))
                if len(ranges) != int(match.group(2)):
                    raise Failure(f"{path}: {match.group(1)} gives {len(ranges)} ranges for {match.group(2)} dimensions")
                dims[match.group(1)] = (int(match.group(3)), ranges)
                continue
            match = FRAME_START.search(line)
            if match and int(match.group(2)) == frame:
                start = int(match.group(3))
                printed = float(match.group(1))
            match = FRAME_END.search(line)
            if match and int(match.group(1)) == frame:
                end = int(match.group(2))
            if line.startswith("BENCH PASS"):
                passed = True
    if not passed:
        raise Failure(f"{path}: the workload run did not pass")
    if start is None or end is None:
        raise Failure(f"{path}: no start or completion of frame {frame}")
    if end <= start:
        raise Failure(f"{path}: frame {frame} completes at edge {end}, not after its start at edge {start}")
    return dims, start, end, printed


def slot(index, left, right):
    return right - index if right >= left else index - right


def build_groups(registers, dims, variables, dut, codes):
    """Groups, and for each dumped variable the masks that feed them."""
    groups = []
    group_index = {}
    feeds = defaultdict(list)

    def short(path):
        return path[len(dut) + 1:]

    def group(name, kind, clock, members="-"):
        key = (name, clock, members)
        if key not in group_index:
            group_index[key] = len(groups)
            groups.append({"name": name, "kind": kind, "clock": clock, "members": members, "bits": 0})
        return group_index[key]

    # find shapes, and the variables that share a stem and leading ranges
    shapes = []
    units = defaultdict(dict)
    for path, scope, clock_path in registers:
        clock = codes[clock_path]
        if path not in dims:
            raise Failure(f"the log gives no dimensions of {path}")
        if not variables.get(path):
            raise Failure(f"the dump holds no variable {path}")
        unpacked, ranges = dims[path]
        packed = ranges[unpacked:]
        sizes = [abs(left - right) + 1 for left, right in packed]
        strides = [1] * len(packed)
        for position in range(len(packed) - 2, -1, -1):
            strides[position] = strides[position + 1] * sizes[position + 1]
        width = strides[0] * sizes[0] if packed else 1
        leaf = path.rsplit(".", 1)[1]
        stem = leaf.split("_")[0]
        for level in (1, 2):
            if len(ranges) >= level:
                units[(scope, stem, clock, level, tuple(ranges[:level]))][leaf] = len(ranges)
        shapes.append((path, scope, clock, unpacked, ranges, packed, strides, width, leaf, stem))

    for path, scope, clock, unpacked, ranges, packed, strides, width, leaf, stem in shapes:
        name = short(path)

        # count the whole variable and every level of hierarchy above it
        targets = [group(name, "variable", clock)]
        parts = name.split(".")
        for depth in range(len(parts)):
            targets.append(group(".".join(parts[:depth]) or "(top)", "hierarchy", clock))
            groups[targets[-1]].setdefault("contents", set()).add(path)
        for indices, code, bits in variables[path]:
            if len(indices) != unpacked:
                raise Failure(f"{path} has {len(indices)} unpacked indices in the dump, {unpacked} by its dimensions")
            if bits != width:
                raise Failure(f"{path} is {bits} bits wide in the dump, {width} by its dimensions")
            feeds[code].append((None, targets, bits))
            for target in targets:
                groups[target]["bits"] += bits

        # count the elements of the first one or two indices, alone and in their unit
        prefix = name[:-len(leaf)]
        for level in (1, 2):
            if len(ranges) < level:
                continue
            # A unit joins two or more variables, at least one of them an
            # array, so that vectors of flags alone make no unit of a bit.
            unit_key = (scope, stem, clock, level, tuple(ranges[:level]))
            members = sorted(units[unit_key])
            if max(units[unit_key].values()) <= level:
                members = []
            for indices, code, bits in variables[path]:
                fixed = list(indices[:level])
                packed_count = level - len(fixed)
                combos = [[]]
                for position in range(packed_count):
                    left, right = packed[position]
                    step = -1 if left > right else 1
                    combos = [combo + [value] for combo in combos for value in range(left, right + step, step)]
                for combo in combos:
                    if packed_count:
                        low = sum(slot(value, *packed[position]) * strides[position]
                                  for position, value in enumerate(combo))
                        span = strides[packed_count - 1]
                        mask = ((1 << span) - 1) << low
                    else:
                        span = bits
                        mask = None
                    label = "".join(f"[{value}]" for value in fixed + combo)
                    element_targets = []
                    if len(ranges) > level:
                        element_targets.append(group(name + label, "element", clock))
                    if len(members) > 1:
                        element_targets.append(group(prefix + stem + "_*" + label, "unit", clock, ",".join(members)))
                    if element_targets:
                        feeds[code].append((mask, element_targets, span))
                        for target in element_targets:
                            groups[target]["bits"] += span

    # Leave out a level of hierarchy that holds exactly the registers of one
    # below it, such as a generate block around a single instance.
    for entry in groups:
        entry["shown"] = True
        if entry["kind"] != "hierarchy" or entry["name"] == "(top)":
            continue
        for other in groups:
            if (other["kind"] == "hierarchy" and other["clock"] == entry["clock"]
                    and other["name"].startswith(entry["name"] + ".") and other["contents"] == entry["contents"]):
                entry["shown"] = False
                break
    return groups, feeds


def decode(text, width):
    """Value bits and unknown bits of a VCD vector, left-extended to width."""
    try:
        return int(text, 2), 0
    except ValueError:
        pass
    known = text.replace("x", "0").replace("X", "0").replace("z", "0").replace("Z", "0")
    unknown = "".join("1" if char in "xXzZ" else "0" for char in text)
    try:
        value = int(known, 2)
        mask = int(unknown, 2)
    except ValueError:
        raise Failure(f"cannot read the value b{text}")
    if text[0] in "xXzZ" and len(text) < width:
        mask |= ((1 << width) - 1) ^ ((1 << len(text)) - 1)
    return value, mask


def command_table(arguments):
    started = time.time()
    dims, start_edge, end_edge, start_printed = read_log(arguments.log, arguments.frame)
    say(f"frame {arguments.frame}: clk edges {start_edge} to {end_edge - 1} ({end_edge - start_edge} cycles)")
    registers = []
    with open(arguments.registers) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Failure(f"{arguments.registers}: cannot read {line.strip()}")
            registers.append(tuple(fields))
    if not registers:
        raise Failure(f"{arguments.registers} lists no registers")

    # read the dump's header
    handle = open(arguments.vcd)
    scopes, timescale, line_number = read_header(handle, arguments.vcd)
    codes = {}
    widths = {}
    variables = defaultdict(list)
    for scope, entries in scopes.items():
        for name, code, width in entries:
            root = name.split("[")[0]
            indices = tuple(int(value) for value in INDEX.findall(name[len(root):]))
            codes.setdefault(scope + "." + name, code)
            widths[code] = width
            variables[scope + "." + root].append((indices, code, width))
    main_clock = arguments.scope + "." + arguments.clock
    for clock in {main_clock} | {clock for _, _, clock in registers}:
        if clock not in codes:
            raise Failure(f"the dump has no clock {clock}")
    groups, feeds = build_groups(registers, dims, variables, arguments.scope, codes)
    clock_of = {}
    for path, _, clock in registers:
        for _, code, _ in variables[path]:
            if code in clock_of:
                raise Failure(f"{path} shares its dump identifier {code} with another register")
            clock_of[code] = codes[clock]
    clock_codes = {codes[main_clock]} | set(clock_of.values())
    clock_names = {}
    for name, code in sorted(codes.items(), key=lambda item: (item[0].count("."), item[0])):
        if code in clock_codes:
            clock_names.setdefault(code, name[len(arguments.scope) + 1:])
    say(f"{len(registers)} register variables, {len(groups)} groups, {len(clock_codes)} clocks, timescale {timescale}")

    # keep each register's value at its clock's last edge
    main_code = codes[main_clock]
    clock_value = {code: "x" for code in clock_codes}
    clock_before = dict(clock_value)
    clocked = defaultdict(int)
    changed = [0] * len(groups)
    flop_changed = [0] * len(groups)
    current = {code: (0, (1 << widths[code]) - 1) for code in clock_of}
    snapshot = dict(current)
    touched = defaultdict(set)
    state = {"edges": 0, "window": False, "opened": None, "closed": None}

    # Compare each register at every rising edge of its own clock with its
    # value after the previous one, so that a gated clock counts only the
    # edges that it passes.
    def close_timestamp(now):
        rising = [code for code in clock_codes if clock_before[code] == "0" and clock_value[code] == "1"]
        clock_before.update(clock_value)
        if main_code in rising:
            state["edges"] += 1
            if state["edges"] % PROGRESS_EDGES == 0:
                say(f"clk edge {state['edges']} at time {now}")
            if state["edges"] == start_edge:
                state["window"] = True
                state["opened"] = now
            elif state["edges"] == end_edge:
                state["window"] = False
                state["closed"] = now
        for code in rising:
            marked = set()
            if state["window"]:
                clocked[code] += 1
            for variable in touched[code]:
                old = snapshot[variable]
                new = current[variable]
                snapshot[variable] = new
                difference = (old[0] ^ new[0]) | (old[1] ^ new[1])
                if not difference or not state["window"]:
                    continue
                for mask, targets, _ in feeds[variable]:
                    part = difference if mask is None else difference & mask
                    if part:
                        count = part.bit_count()
                        for target in targets:
                            flop_changed[target] += count
                            marked.add(target)
            touched[code].clear()
            for target in marked:
                changed[target] += 1

    # follow the value changes
    now = 0
    lines = 0
    for line in handle:
        line_number += 1
        lines += 1
        first = line[:1]
        if first == "#":
            try:
                stamp = int(line[1:])
            except ValueError:
                raise Failure(f"{arguments.vcd}:{line_number}: cannot read {line.strip()}")
            if stamp < now:
                raise Failure(f"{arguments.vcd}:{line_number}: time runs backwards")
            close_timestamp(now)
            now = stamp
            continue
        if first in ("0", "1", "x", "X", "z", "Z"):
            code = line[1:].strip()
            value = (1, 0) if first == "1" else (0, 0) if first == "0" else (0, 1)
        elif first in ("b", "B"):
            fields = line[1:].split()
            if len(fields) != 2 or fields[1] not in widths:
                raise Failure(f"{arguments.vcd}:{line_number}: cannot read {line.strip()}")
            code = fields[1]
            try:
                value = decode(fields[0], widths[code])
            except Failure as failure:
                raise Failure(f"{arguments.vcd}:{line_number}: {failure}")
        elif first == "$":
            word = line.split()[0]
            if word in ("$dumpvars", "$end"):
                continue
            raise Failure(f"{arguments.vcd}:{line_number}: {word}, which this script does not follow")
        elif not line.strip():
            continue
        else:
            raise Failure(f"{arguments.vcd}:{line_number}: cannot read {line.strip()}")
        if code in clock_value:
            clock_value[code] = "1" if value == (1, 0) else "0" if value == (0, 0) else "x"
        if code in current:
            current[code] = value
            touched[clock_of[code]].add(code)
        elif code not in clock_value:
            raise Failure(f"{arguments.vcd}:{line_number}: identifier {code} is not in the header")
    close_timestamp(now)
    handle.close()
    say(f"{lines:,} lines read, {state['edges']} clk edges, {time.time() - started:.0f} s")

    # fail on an empty or open window
    if state["opened"] is None:
        raise Failure(f"the dump ends before clk edge {start_edge}, so the window is empty")
    if state["closed"] is None:
        raise Failure(f"the dump ends before clk edge {end_edge}, so the window is open")

    # The bench prints the frame's start on the falling edge before its
    # first rising edge, in whole nanoseconds, so a window that counts edges
    # from another origin opens more than 2 ns away from that time.
    scale = re.match(r"^(\d+)\s*([a-z]+)$", timescale or "")
    if not scale or scale.group(2) not in TIME_UNITS:
        raise Failure(f"cannot read the dump's timescale {timescale}")
    opened_ns = state["opened"] * int(scale.group(1)) * TIME_UNITS[scale.group(2)]
    if abs(opened_ns - start_printed) > 2.0:
        raise Failure(f"the window opens at {opened_ns:.3f} ns, but the bench starts the frame at {start_printed} ns")

    # sum over the design
    design_bits = sum(widths[code] for code in clock_of)
    design_clocked = sum(widths[code] * clocked[clock_of[code]] for code in clock_of)
    design_changed = sum(flop_changed[index] for index, entry in enumerate(groups) if entry["kind"] == "variable")
    design_share = 100.0 * design_changed / design_clocked if design_clocked else 0.0

    # write the table, widest groups first
    order = sorted((index for index, entry in enumerate(groups) if entry["shown"]),
                   key=lambda index: (-groups[index]["bits"], groups[index]["name"]))
    with open(arguments.output + ".new", "w") as out:
        out.write(f"# frame {arguments.frame} of {arguments.log}: clk edges {start_edge} to {end_edge - 1}, "
                  f"time {state['opened']} to {state['closed']} in units of {timescale}\n")
        out.write(f"# design: {design_bits} flops, {design_clocked} flop-cycles clocked, "
                  f"{design_changed} changed ({design_share:.2f}%)\n")
        out.write("group\tkind\tclock\tbits\tclocked_cycles\tchanged_cycles\tload_rate_pct\t"
                  "flop_cycles_clocked\tflop_cycles_changed\tbit_change_pct\tmembers\n")
        out.write(f"(design)\tdesign\t-\t{design_bits}\t-\t-\t-\t{design_clocked}\t{design_changed}\t"
                  f"{design_share:.3f}\t-\n")
        for index in order:
            entry = groups[index]
            code = entry["clock"]
            cycles = clocked[code]
            flops = entry["bits"] * cycles
            rate = f"{100.0 * changed[index] / cycles:.3f}" if cycles else "-"
            bit_share = f"{100.0 * flop_changed[index] / flops:.3f}" if flops else "-"
            out.write(f"{entry['name']}\t{entry['kind']}\t{clock_names[code]}\t{entry['bits']}\t{cycles}\t"
                      f"{changed[index]}\t{rate}\t{flops}\t{flop_changed[index]}\t{bit_share}\t"
                      f"{entry['members']}\n")
    os.replace(arguments.output + ".new", arguments.output)
    say(f"{len(groups)} groups in {arguments.output}, {design_bits} flops, "
        f"{design_share:.2f}% of flop-cycles change a bit")


def main():
    parser = argparse.ArgumentParser(description="Register load rates of the RTL on the workload")
    commands = parser.add_subparsers(dest="command", required=True)

    header = commands.add_parser("header", help="module that dumps the scope's definitions")
    header.add_argument("--scope", default=BENCH_DUT)
    header.add_argument("--dump", required=True)
    header.add_argument("--output", required=True)

    dumper = commands.add_parser("dumper", help="module that dumps the registers and their clocks")
    dumper.add_argument("--rtl", required=True)
    dumper.add_argument("--header", required=True)
    dumper.add_argument("--scope", default=BENCH_DUT)
    dumper.add_argument("--clock", default="clk")
    dumper.add_argument("--dump", required=True)
    dumper.add_argument("--output", required=True)
    dumper.add_argument("--registers", required=True)

    table = commands.add_parser("table", help="load rates from the dump")
    table.add_argument("--registers", required=True)
    table.add_argument("--log", required=True)
    table.add_argument("--vcd", required=True)
    table.add_argument("--scope", default=BENCH_DUT)
    table.add_argument("--clock", default="clk")
    table.add_argument("--frame", type=int, default=1)
    table.add_argument("--output", required=True)

    arguments = parser.parse_args()
    try:
        {"header": command_header, "dumper": command_dumper, "table": command_table}[arguments.command](arguments)
    except (Failure, OSError) as failure:
        say(f"FAIL, {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
