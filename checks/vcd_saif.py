# Window activity from a netlist dump

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}


def read_header(handle, scope):
    """Read the variables of one scope: the bit names, and for each identifier the indexes of
    the names that each of its bits stands for."""
    names = []
    codes = {}
    path = []
    tick = None
    header = ""
    for line in handle:
        header += line
        if "$end" not in line and not line.startswith("$enddefinitions"):
            continue
        words = header.split()
        header = ""
        if words[0] == "$timescale":
            match = re.match(r"(\d+)\s*(\w+)", " ".join(words[1:-1]))
            tick = int(match.group(1)) * UNITS[match.group(2)]
        elif words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var" and ".".join(path) == scope:
            width = int(words[2])
            code = words[3]
            name = words[4].lstrip("\\")
            if width == 1:
                bits = [name + (words[5] if len(words) > 6 and words[5].startswith("[") else "")]
            else:
                high, low = (int(number) for number in re.findall(r"-?\d+", words[5])[:2])
                step = -1 if high >= low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            indexes = []
            for bit in bits:
                indexes.append(len(names))
                names.append(bit)
            # Nets that the simulator joined share one identifier
            if code in codes and len(codes[code]) == len(indexes):
                codes[code] = [previous + [index] for previous, index in zip(codes[code], indexes)]
            else:
                codes[code] = [[index] for index in indexes]
        elif words[0] == "$enddefinitions":
            break
    if tick is None:
        raise ValueError("the dump has no time scale")
    return names, codes, tick


def window_activity(path, scope, windows):
    """Return the bit names, the tick in seconds and, for each window, the time at 1, the time
    unknown and the count of 0-1 transitions of every bit. Zero-width pulses are not counted."""
    with open(path) as handle:
        names, codes, tick = read_header(handle, scope)
        if not names:
            raise ValueError(f"the dump has no variables in scope {scope}")
        bounds = [(name, round(start * 1e-9 / tick), round(end * 1e-9 / tick)) for name, start, end in windows]
        count = len(names)
        value = ["x"] * count
        since = [0] * count
        results = {}
        high = unknown = toggles = None
        active = None
        upcoming = sorted(bounds, key=lambda bound: bound[1])
        pending = {}
        mode = "normal"
        now = 0

        # Settle the changes of one time step: the duration of the old value and the toggle
        def settle(time):
            for index, old in pending.items():
                new = value[index]
                if new == old:
                    continue
                if active is not None:
                    start = since[index]
                    if old == "1":
                        high[index] += time - start
                    elif old != "0":
                        unknown[index] += time - start
                    if old + new in ("01", "10"):
                        toggles[index] += 1
                since[index] = time
            pending.clear()

        # Take a value from a full dump, which is no transition
        def assign(index, new):
            if active is not None and value[index] != new:
                if value[index] == "1":
                    high[index] += now - since[index]
                elif value[index] != "0":
                    unknown[index] += now - since[index]
            since[index] = max(now, since[index])
            value[index] = new

        def close(end):
            for index in range(count):
                if value[index] == "1":
                    high[index] += end - since[index]
                elif value[index] != "0":
                    unknown[index] += end - since[index]

        def advance(time):
            nonlocal active, high, unknown, toggles
            while True:
                if active is not None and active[2] <= time:
                    close(active[2])
                    results[active[0]] = (active[2] - active[1], high, unknown, toggles)
                    active = None
                elif active is None and upcoming and upcoming[0][1] <= time:
                    active = upcoming.pop(0)
                    high = [0] * count
                    unknown = [0] * count
                    toggles = [0] * count
                    for index in range(count):
                        since[index] = active[1]
                else:
                    break

        for line in handle:
            first = line[0]
            if first == "#":
                time = int(line[1:])
                if pending:
                    settle(now)
                advance(time)
                now = time
            elif first in "01xzXZ" and mode != "off":
                bits = codes.get(line[1:].strip())
                if bits is None:
                    continue
                new = first.lower()
                for index in bits[0]:
                    if mode == "reset":
                        assign(index, new)
                    elif new != value[index] or index in pending:
                        pending.setdefault(index, value[index])
                        value[index] = new
            elif first in "bB" and mode != "off":
                text, code = line[1:].split()
                bits = codes.get(code)
                if bits is None:
                    continue
                text = text.lower()
                if len(text) < len(bits):
                    text = (text[0] if text[0] in "xz" else "0") * (len(bits) - len(text)) + text
                for indexes, new in zip(bits, text):
                    for index in indexes:
                        if mode == "reset":
                            assign(index, new)
                        elif new != value[index] or index in pending:
                            pending.setdefault(index, value[index])
                            value[index] = new
            elif first == "$":
                word = line.split()[0]
                if word in ("$dumpvars", "$dumpon", "$dumpall"):
                    settle(now)
                    mode = "reset"
                elif word == "$dumpoff":
                    settle(now)
                    mode = "off"
                elif word == "$end":
                    mode = "normal"
        if pending:
            settle(now)
        advance(now)
    missing = [bound[0] for bound in bounds if bound[0] not in results]
    if missing:
        raise ValueError(f"the dump ends at {now * tick * 1e9:.0f} ns, before the end of the {', '.join(missing)} window")
    return names, tick, results


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_saif(path, design, names, tick, window, instances, ports):
    """Write the activity of every pin that sits on a dumped net."""
    duration, high, unknown, toggles = window
    index_of = {name: index for index, name in enumerate(names)}
    femtoseconds = round(tick / 1e-15)
    pins = 0

    def entry(pin, index):
        ones = high[index] * femtoseconds
        undefined = unknown[index] * femtoseconds
        zeros = duration * femtoseconds - ones - undefined
        return f"      ({pin} (T0 {zeros}) (T1 {ones}) (TX {undefined}) (TC {toggles[index]}))\n"

    with open(path, "w") as handle:
        handle.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "{design}")\n')
        handle.write(f'(PROGRAM_NAME "vcd_saif")\n(DIVIDER / )\n(TIMESCALE 1 fs)\n(DURATION {duration * femtoseconds})\n')
        handle.write("(INSTANCE dut\n  (NET\n")
        for port in ports:
            if port in index_of:
                handle.write(entry(saif_name(port), index_of[port]))
                pins += 1
        handle.write("  )\n")
        for instance in instances.values():
            lines = [entry(saif_name(pin), index_of[net]) for pin, net in netlist.pin_bits(instance) if net in index_of]
            if lines:
                handle.write(f"  (INSTANCE {saif_name(instance.name)}\n    (NET\n{''.join(lines)}    )\n  )\n")
                pins += len(lines)
        handle.write(")\n)\n")
    return pins
