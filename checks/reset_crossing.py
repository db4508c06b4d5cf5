#!/usr/bin/env python3
# Reset crossing check

import argparse
import itertools
import os
import re
import sys
import time
from collections import deque

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
CLOCK_PORTS = ("clk_core", "clk_fill", "clk_reg")
ROOT_RESETS = (("rst_fill_n", "clk_fill"), ("rst_core_n", "clk_core"), ("rst_reg_n", "clk_reg"))
CONSTANT_NETS = {"1'b0": 0, "1'b1": 1}

# Flops of lbuf_sync and lbuf_reset_sync
FIRST_STAGE = re.compile(r"(^|\.)first_stage(\[\d+\])?(\$|$)")
RESET_SYNCHRONIZER = re.compile(r"(^|\.)release_chain\[\d+\](\$|$)")

# Receivers a reset may reach, the flops it must clear for that, and why
ALLOWED = (
    (re.compile(r"^u_fill_fifo\.g_entry\[\d+\]\."), re.compile(r"^u_fill_fifo\.write_binary\[\d+\](\$|$)"),
     "u_fill_fifo.g_entry[*]",
     "a reset that clears the write pointer also empties the FIFO, so an entry written as it asserts is never read"),
)


class CannotRun(Exception):
    pass


# Liberty reading

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\s*\n|[{}();:,]|[^\s{}();:,"\\]+|\\', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def value(self, name, default=None):
        value = self.attributes.get(name, default)
        if isinstance(value, str):
            return value.strip('"').strip()
        return value


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith(("/*", "\\"))]
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise CannotRun(f"{path}: unbalanced brace")
            stack.pop()
            index += 1
            continue
        if token in (";", ","):
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""

        # Read a simple attribute
        if following == ":":
            if index + 2 >= len(tokens):
                raise CannotRun(f"{path}: attribute {token} has no value")
            stack[-1].attributes[token] = tokens[index + 2]
            index += 3
            continue

        # Read a group or a complex attribute
        if following == "(":
            end = index + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end >= len(tokens):
                raise CannotRun(f"{path}: unclosed argument list of {token}")
            arguments = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[token] = arguments
            continue
        raise CannotRun(f"{path}: cannot read the Liberty text at token {index} ({token!r})")
    if len(stack) != 1:
        raise CannotRun(f"{path}: {len(stack) - 1} groups are not closed")
    return root


# Boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Parse a Liberty function into nested tuples."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"cannot read the function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    position = 0

    def peek():
        return tokens[position]

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise CannotRun(f"unbalanced parentheses in {text!r}")
        elif token in ("0", "1"):
            node = ("constant", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise CannotRun(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")", "'")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if peek() is not None:
        raise CannotRun(f"trailing text in {text!r}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "constant":
        return tree[1]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "constant":
        return set()
    return set().union(*(function_pins(part) for part in tree[1:]))


def forced_value(tree, known):
    """Return the value a function takes for every value of its unknown pins, or None."""
    free = sorted(function_pins(tree) - set(known))
    seen = set()
    for choice in itertools.product((0, 1), repeat=len(free)):
        values = dict(known)
        values.update(zip(free, choice))
        seen.add(evaluate(tree, values))
        if len(seen) > 1:
            return None
    return seen.pop()


class CellModel:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.kind = "logic"
        self.clocks = set()
        self.asynchronous = set()
        self.enables = set()
        self.functions = {}
        self.clear = None
        self.preset = None
        self.clear_and_preset = None
        self.state_names = None

    def inputs(self):
        return {pin for pin, direction in self.directions.items() if direction == "input"}

    def outputs(self):
        return {pin for pin, direction in self.directions.items() if direction == "output"}


def read_cells(path):
    models = {}
    root = parse_liberty(path)
    for library in root.children("library"):
        for cell in library.children("cell"):
            model = CellModel(cell.arguments[0])

            # Collect pin directions
            for group in cell.children("pin") + cell.children("bus"):
                base = group.arguments[0].split("[")[0]
                direction = group.value("direction")
                if direction is None:
                    directions = {member.value("direction") for member in group.children("pin")} - {None}
                    direction = directions.pop() if len(directions) == 1 else None
                if direction in ("input", "output", "inout"):
                    model.directions[base] = direction
                if group.value("function") and direction == "output":
                    model.functions[base] = parse_function(group.value("function"))
                if group.value("clock") == "true" and direction == "input":
                    model.clocks.add(base)
                if group.value("clock_gate_enable_pin") == "true":
                    model.enables.add(base)

            # Name the kind of cell
            registers = cell.children("ff") + cell.children("latch")
            if registers:
                register = registers[0]
                model.kind = "flop" if register.kind == "ff" else "latch"
                model.clocks = function_pins(parse_function(register.value("clocked_on" if register.kind == "ff" else "enable")))
                for name in ("clear", "preset"):
                    if register.value(name):
                        tree = parse_function(register.value(name))
                        setattr(model, name, tree)
                        model.asynchronous |= function_pins(tree)
                model.clear_and_preset = register.value("clear_preset_var1")
                model.state_names = register.arguments
            elif cell.value("clock_gating_integrated_cell"):
                model.kind = "gate"
                model.clocks = {pin.arguments[0] for pin in cell.children("pin") if pin.value("clock_gate_clock_pin") == "true"}
            elif cell.children("memory") or model.clocks:
                model.kind = "macro"
            models[model.name] = model
    return models


# Netlist reading

NET_TOKEN = re.compile(r"\s*(\\\S+\s*(?:\[\d+\])?|[A-Za-z_][\w$]*\s*(?:\[\d+(?::\d+)?\])?|\d*'[bB][01xXzZ_]+|[{},])")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.model = None


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.inputs = []
        self.instances = {}
        self.sinks = {}
        self.drivers = {}


def declared(text):
    """Split a declaration body into a range and a name."""
    match = re.fullmatch(r"(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*", text)
    if not match:
        return None
    name = match.group(3).lstrip("\\")
    if match.group(1) is None:
        return name, None
    return name, (int(match.group(1)), int(match.group(2)))


def net_bits(text, ranges):
    """Expand a net expression into bit names, most significant first."""
    bits = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = NET_TOKEN.match(text, position)
        if not match:
            return None
        token = match.group(1).strip()
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
        if token in ("{", "}", ","):
            continue
        if "'" in token:
            width, digits = token.split("'")
            digits = digits[1:].replace("_", "")
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            bits += [f"1'b{digit.lower()}" for digit in digits]
            continue
        escaped = token.startswith("\\")
        word = re.fullmatch(r"\\?(\S+?)\s*(\[(\d+)(?::(\d+))?\])?", token)
        name, select, high, low = word.group(1), word.group(2), word.group(3), word.group(4)
        if escaped and select is None and re.search(r"\[\d+\]$", name):
            bits.append(name)
        elif select is not None and low is not None:
            step = -1 if int(high) >= int(low) else 1
            bits += [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
        elif select is not None:
            bits.append(f"{name}[{high}]")
        elif ranges.get(name):
            high, low = ranges[name]
            step = -1 if high >= low else 1
            bits += [f"{name}[{index}]" for index in range(high, low + step, step)]
        else:
            bits.append(name)
    return bits


def read_netlist(path, models):
    design = Netlist()
    unparsed = []
    unknown = []
    instance = None
    header = False
    ended = False
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("//") or re.fullmatch(r"/\*.*\*/", text):
            continue

        # Module header, which runs to its closing parenthesis
        if header:
            header = not text.endswith(");")
            continue
        if re.match(r"module\s+\w+\s*\(", text):
            header = not text.endswith(");")
            continue
        if text == "endmodule":
            ended = True
            continue

        # Port and wire declarations
        match = re.fullmatch(r"(input|output|inout|wire)\s+(.*?)\s*;", text)
        if match and instance is None:
            found = declared(match.group(2))
            if found is None:
                unparsed.append((number, line))
                continue
            name, span = found
            design.ranges[name] = span
            if match.group(1) == "input":
                design.inputs += net_bits(name, design.ranges)
            continue

        # Continuous assignment, kept as a buffer
        match = re.fullmatch(r"assign\s+(.*?)\s*=\s*(.*?)\s*;", text)
        if match and instance is None:
            left = net_bits(match.group(1), design.ranges)
            right = net_bits(match.group(2), design.ranges)
            if left is None or right is None or len(left) != len(right):
                unparsed.append((number, line))
                continue
            for target, source in zip(left, right):
                name = f"assign {target}"
                buffer = Instance("assign", name)
                buffer.pins = {"A": [source], "X": [target]}
                design.instances[name] = buffer
            continue

        # Instance header, pins and end
        match = re.fullmatch(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text)
        if match and instance is None:
            instance = Instance(match.group(1), match.group(2).lstrip("\\"))
            continue
        match = re.fullmatch(r"\.(\w+)\s*\((.*)\)\s*,?", text)
        if match and instance is not None:
            bits = net_bits(match.group(2), design.ranges) if match.group(2).strip() else []
            if bits is None:
                unparsed.append((number, line))
                continue
            instance.pins[match.group(1)] = bits
            continue
        if text == ");" and instance is not None:
            if instance.name in design.instances:
                unparsed.append((number, f"second instance named {instance.name}"))
            design.instances[instance.name] = instance
            instance = None
            continue
        unparsed.append((number, line))
    if instance is not None or header or not ended:
        unknown.append("the file ends before endmodule")

    # Join the pins to the cells of the libraries
    buffer = CellModel("assign")
    buffer.directions = {"A": "input", "X": "output"}
    buffer.functions = {"X": ("pin", "A")}
    for instance in design.instances.values():
        instance.model = buffer if instance.cell == "assign" else models.get(instance.cell)
        if instance.model is None:
            unknown.append(f"{instance.name}: cell {instance.cell} is in no Liberty file")
            continue
        for pin, bits in instance.pins.items():
            direction = instance.model.directions.get(pin)
            if direction is None:
                unknown.append(f"{instance.name}: cell {instance.cell} has no pin {pin}")
                continue
            for position, net in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                if direction == "output":
                    if net in design.drivers:
                        unknown.append(f"net {net} has two drivers")
                    design.drivers[net] = (instance, pin)
                else:
                    design.sinks.setdefault(net, []).append((instance, pin, label))
    return design, unparsed, unknown


# Design analysis

def net_of(instance, pin):
    bits = instance.pins.get(pin, [])
    return bits[0] if len(bits) == 1 else None


def clock_network(design, port):
    """Return the nets that a clock port reaches through logic and clock gates."""
    nets = {port}
    queue = deque([port])
    while queue:
        net = queue.popleft()
        for instance, pin, _ in design.sinks.get(net, []):
            model = instance.model
            if model.kind == "logic" or (model.kind == "gate" and pin in model.clocks):
                for output in model.outputs():
                    for bit in instance.pins.get(output, []):
                        if bit not in nets:
                            nets.add(bit)
                            queue.append(bit)
    return nets


def constant_nets(design):
    """Return the nets that tie cells and literal constants hold."""
    values = {net: value for net, value in CONSTANT_NETS.items()}
    for instance in design.instances.values():
        model = instance.model
        if model.kind == "logic" and not model.inputs():
            for output, tree in model.functions.items():
                value = forced_value(tree, {})
                if value is not None and net_of(instance, output):
                    values[net_of(instance, output)] = value
    return values


def register_state(instance, levels, constants):
    """Return the state that the asynchronous pins force for the given pin levels, or None."""
    model = instance.model
    known = {}
    for pin in model.asynchronous:
        net = net_of(instance, pin)
        if net in levels:
            known[pin] = levels[net]
    if not known:
        return None
    for pin in model.asynchronous - set(known):
        if net_of(instance, pin) in constants:
            known[pin] = constants[net_of(instance, pin)]
    clear = forced_value(model.clear, known) if model.clear else 0
    preset = forced_value(model.preset, known) if model.preset else 0
    if clear == 1 and preset == 0:
        return 0
    if preset == 1 and clear == 0:
        return 1
    if clear == 1 and preset == 1:
        return {"L": 0, "H": 1}.get(model.clear_and_preset, "held")
    if clear == 1 or preset == 1:
        return "held"
    return None


def reset_levels(design, constants, port):
    """Find the nets that hold a known level whenever a root reset is asserted.

    The search passes logic whose output the reset alone decides, and the release chains
    of the reset synchronizers, whose outputs the reset clears."""
    levels = {port: 0}
    queue = deque([port])
    synchronizers = set()
    while queue:
        net = queue.popleft()
        for instance, pin, _ in design.sinks.get(net, []):
            model = instance.model
            outputs = {}
            if model.kind == "logic":
                known = {}
                for other in model.inputs():
                    other_net = net_of(instance, other)
                    if other_net in levels:
                        known[other] = levels[other_net]
                    elif other_net in constants:
                        known[other] = constants[other_net]
                for output, tree in model.functions.items():
                    outputs[output] = forced_value(tree, known)
            elif model.kind == "flop" and pin in model.asynchronous and RESET_SYNCHRONIZER.search(instance.name):
                state = register_state(instance, levels, constants)
                if state in (0, 1):
                    synchronizers.add(instance.name)
                    for output, tree in model.functions.items():
                        names = model.state_names
                        outputs[output] = evaluate(tree, {names[0]: state, names[1]: 1 - state})
            for output, value in outputs.items():
                target = net_of(instance, output)
                if value is not None and target is not None and target not in levels:
                    levels[target] = value
                    queue.append(target)
    return levels, synchronizers


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def listed(words):
    words = list(words)
    if len(words) < 2:
        return "".join(words)
    return f"{', '.join(words[:-1])} and {words[-1]}"


def register_group(name, wildcard=True):
    """Drop the register suffix of synthesis and, unless asked not to, the bit numbers."""
    name = re.sub(r"\$_\w+", "", name)
    return re.sub(r"\[\d+\]", "[*]", name) if wildcard else name


def feeding_nets(design, receivers):
    """Return the nets from which logic alone leads to one of the receiving pins."""
    nets = set()
    queue = deque()
    for name, pin in receivers:
        for net in design.instances[name].pins.get(pin, []):
            if net not in nets:
                nets.add(net)
                queue.append(net)
    while queue:
        driver = design.drivers.get(queue.popleft())
        if driver is None or driver[0].model.kind != "logic":
            continue
        instance = driver[0]
        for pin, bits in instance.pins.items():
            if instance.model.directions.get(pin) == "output":
                continue
            for net in bits:
                if net not in nets:
                    nets.add(net)
                    queue.append(net)
    return nets


def crossing_paths(design, sources, receivers, exempt):
    """Trace each source flop through logic to the receiving pins it reaches.

    Returns, for each source, its receiving pins with the cells of one shortest path."""
    found = {}
    feeding = feeding_nets(design, receivers)
    for source in sources:
        starts = [net for output in source.model.outputs() for net in source.pins.get(output, []) if net in feeding]
        previous = {net: None for net in starts}
        queue = deque(starts)
        reached = {}
        while queue:
            net = queue.popleft()
            for instance, pin, label in design.sinks.get(net, []):
                model = instance.model
                if model.kind == "logic":
                    for output in model.outputs():
                        for bit in instance.pins.get(output, []):
                            if bit in feeding and bit not in previous:
                                previous[bit] = (net, instance.name)
                                queue.append(bit)
                elif (instance.name, pin) in receivers and instance.name not in exempt:
                    key = (instance.name, label)
                    if key not in reached:
                        cells = []
                        step = net
                        while previous[step] is not None:
                            step, cell = previous[step]
                            cells.append(cell)
                        reached[key] = list(reversed(cells))
        if reached:
            found[source.name] = reached
    return found


def check_reset(design, domains, constants, sequential, reset, home, exemption, handle):
    """Report the paths of one root reset and return their counts."""
    label = f"reset crossing: {reset}"
    levels, synchronizers = reset_levels(design, constants, reset)
    cleared = [instance for instance in sequential if register_state(instance, levels, constants) is not None]
    cleared_names = {instance.name for instance in cleared}
    print(f"{label} passes the reset synchronizer flops {', '.join(sorted(synchronizers)) or 'none'}")
    counts = [f"{sum(1 for instance in cleared if port in domains[instance.name])} on {port}" for port in CLOCK_PORTS]
    print(f"{label} clears {len(cleared)} flip-flops ({listed(counts)})")
    if not cleared:
        raise CannotRun(f"{reset} clears no flip-flop")

    # List the receiving pins of the other clocks
    # The SRAM inputs count as well, since a changing address or write enable can spoil a write.
    others = [port for port in CLOCK_PORTS if port != home]
    receivers = set()
    for instance in design.instances.values():
        model = instance.model
        if not domains.get(instance.name, set()) & set(others) or instance.name in cleared_names:
            continue
        if model.kind == "gate":
            pins = model.enables
        else:
            pins = model.inputs() - model.clocks - model.asynchronous
        receivers |= {(instance.name, pin) for pin in pins if pin in instance.pins}
    names = {name for name, _ in receivers}
    first_stages = {name for name in names if FIRST_STAGE.search(name)}
    exempt = first_stages if exemption else set()
    print(f"{label} does not clear {len(names)} registers, clock gates and SRAMs on {listed(others)}, "
          f"{len(first_stages)} of them synchronizer first stages, "
          f"{'which are exempt' if exemption else 'counted as ordinary receivers'}")

    # Take the allowed receivers out where their condition holds
    allowances = []
    for receiver, needed, title, reason in ALLOWED:
        flops = [instance.name for instance in sequential if needed.search(instance.name)]
        if flops and all(name in cleared_names for name in flops):
            allowances.append((receiver, title, reason))

    # Trace every cleared flop to the receivers
    print(f"reset crossing: tracing the {len(cleared)} flip-flops that {reset} clears through logic")
    found = crossing_paths(design, cleared, receivers, exempt)
    groups = {}
    allowed = {}
    ends = set()
    sources = set()
    into_first_stages = 0
    for source in sorted(found):
        for (end, pin), cells in sorted(found[source].items()):
            match = next((allowance for allowance in allowances if allowance[0].search(end)), None)
            stage = " (synchronizer first stage)" if FIRST_STAGE.search(end) else ""
            note = f" (allowed, {match[1]})" if match else stage
            handle.write(f"{reset}: {source} -> {end}/{pin}{note}\n")
            for cell in cells:
                handle.write(f"    {cell} ({design.instances[cell].cell})\n")
            if match:
                allowed.setdefault(match[1:], set()).add((source, end, pin))
                continue
            key = (register_group(source), f"{register_group(end)}/{register_group(pin)}{stage}")
            groups.setdefault(key, []).append((source, f"{end}/{pin}", len(cells)))
            sources.add(source)
            ends.add(end)
            into_first_stages += 1 if stage else 0

    # Report the allowances used and the paths by register group
    for (title, reason), paths in sorted(allowed.items()):
        print(f"{label} allows {counted(len(paths), 'path')} into {title} "
              f"({counted(len({end for _, end, _ in paths}), 'receiver')}), since {reason}")
    total = sum(len(paths) for paths in groups.values())
    for (start, end), paths in sorted(groups.items()):
        source, sink, cells = paths[0]
        print(f"FAIL {reset}: {start} -> {end}: {counted(len(paths), 'path')}, such as {register_group(source, False)} -> "
              f"{register_group(sink, False)} through {counted(cells, 'cell')}")
    if total:
        print(f"{label} has {counted(total, 'path')} from {counted(len(sources), 'flip-flop')} into "
              f"{counted(len(ends), 'receiver')}, {into_first_stages} of the paths into synchronizer first stages")
    else:
        print(f"{label} has no path")
    return {"cleared": len(cleared), "paths": total, "allowed": sum(len(paths) for paths in allowed.values()),
            "first_stages": into_first_stages}


def main():
    parser = argparse.ArgumentParser(description="Find paths from flops that a root reset clears to registers of "
                                                 "another clock that the same reset does not clear.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the path report")
    parser.add_argument("--liberty", action="append", help="Liberty file, once a file (default: the kit's typical corner)")
    parser.add_argument("--macro", default=SRAM_MACRO, help="SRAM macro of the default Liberty files")
    parser.add_argument("--no-synchronizer-exemption", action="store_true",
                        help="treat the first stages of synchronizers as ordinary receivers")
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)

    def cannot_run(reason):
        print(f"FAIL reset crossing: {reason}")
        print(f"check-reset-crossing: FAIL, the check could not run, {time.time() - started:.0f} s")
        return 2

    # Read the cell libraries
    models = {}
    sram_liberty = os.path.join(KIT, "sg13g2_sram", "lib", f"{arguments.macro}_typ_1p20V_25C.lib")
    for path in arguments.liberty or [STDCELL_LIBERTY, sram_liberty]:
        if not os.path.isfile(path):
            return cannot_run(f"{path} is missing")
        try:
            cells = read_cells(path)
        except CannotRun as error:
            return cannot_run(str(error))
        models.update(cells)
        print(f"reset crossing: {len(cells)} cells from {path}")

    # Read the netlist
    if not os.path.isfile(arguments.netlist):
        return cannot_run(f"{arguments.netlist} is missing")
    print(f"reset crossing: reading {arguments.netlist}")
    try:
        design, unparsed, unknown = read_netlist(arguments.netlist, models)
    except CannotRun as error:
        return cannot_run(str(error))
    for number, line in unparsed[:20]:
        print(f"FAIL netlist line {number}: cannot read {line.strip()[:100]!r}")
    for problem in unknown[:20]:
        print(f"FAIL netlist: {problem}")
    if unparsed or unknown:
        return cannot_run(f"{len(unparsed)} unread lines and {len(unknown)} other faults in the netlist")
    sequential = [instance for instance in design.instances.values() if instance.model.kind in ("flop", "latch")]
    print(f"reset crossing: {len(design.instances)} instances, {len(sequential)} flip-flops and latches, "
          f"{len(design.sinks)} nets read")
    for port in CLOCK_PORTS + tuple(reset for reset, _ in ROOT_RESETS):
        if port not in design.inputs:
            return cannot_run(f"the netlist has no input port {port}")

    # Sort the registers by clock
    domains = {}
    for port in CLOCK_PORTS:
        network = clock_network(design, port)
        for instance in design.instances.values():
            if instance.model.kind in ("flop", "latch", "gate", "macro"):
                clocks = [net_of(instance, pin) for pin in instance.model.clocks]
                if any(net in network for net in clocks):
                    domains.setdefault(instance.name, set()).add(port)
    for port in CLOCK_PORTS:
        counts = {kind: sum(1 for instance in design.instances.values()
                            if instance.model.kind == kind and port in domains.get(instance.name, ()))
                  for kind in ("flop", "latch", "gate", "macro")}
        print(f"reset crossing: {port} clocks {counts['flop']} flip-flops, {counts['latch']} latches, "
              f"{counts['gate']} clock gates and {counts['macro']} SRAMs")
    unclocked = [instance.name for instance in sequential if not domains.get(instance.name)]
    mixed = [instance.name for instance in sequential if len(domains.get(instance.name, ())) > 1]
    if unclocked or mixed:
        for name in (unclocked + mixed)[:10]:
            print(f"FAIL clock: {name} is clocked by {sorted(domains.get(name, ())) or 'no clock port'}")
        return cannot_run(f"{len(unclocked)} registers on no clock port and {len(mixed)} on two")

    # Check each root reset against the clocks other than its own
    constants = constant_nets(design)
    report = os.path.join(arguments.out, "paths.rpt")
    results = {}
    with open(report, "w") as handle:
        for reset, home in ROOT_RESETS:
            try:
                results[reset] = check_reset(design, domains, constants, sequential, reset, home,
                                             not arguments.no_synchronizer_exemption, handle)
            except CannotRun as error:
                return cannot_run(str(error))

    # Sum up over the resets
    seconds = time.time() - started
    allowed = sum(result["allowed"] for result in results.values())
    allowed_text = f", {counted(allowed, 'allowed path')} listed in {report}" if allowed else ""
    if any(result["paths"] for result in results.values()):
        counts = [f"{reset} {counted(result['paths'], 'path')}" for reset, result in results.items()]
        into_first_stages = sum(result["first_stages"] for result in results.values())
        print(f"reset crossing: every path and its cells in {report}")
        print(f"check-reset-crossing: FAIL, {listed(counts)}, {into_first_stages} of the paths into synchronizer "
              f"first stages{allowed_text}, {seconds:.0f} s")
        return 1
    counts = [f"{reset} {result['cleared']}" for reset, result in results.items()]
    print(f"check-reset-crossing: PASS, no path from the flip-flops that each reset clears ({listed(counts)}) reaches "
          f"a register, clock gate or SRAM of another clock that the same reset does not clear{allowed_text}, "
          f"{seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
