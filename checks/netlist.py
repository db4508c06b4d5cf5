# Flat netlist reader

import re

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def plain_name(text):
    """Return a net or instance name without Verilog escaping."""
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return "".join(text.split())


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


def read_netlist(path):
    """Read the instances of a flat netlist, with each pin's net or list of nets."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(match.group(3)):
            net = net.strip()
            if not net:
                continue
            if net.startswith("{"):
                pins[pin] = [plain_name(bit) for bit in net[1:-1].split(",")]
            else:
                pins[pin] = plain_name(net)
        name = plain_name(match.group(2))
        instances[name] = Instance(cell, name, pins, (match.start(), match.end()))
    return text, instances


def port_bits(text):
    """Return the bit names of the module's ports."""
    bits = []
    for high, low, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", text, re.M):
        if high:
            bits += [f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        else:
            bits.append(name)
    return bits


def pin_bits(instance):
    """Yield (pin name, net) for every bit of an instance's pins."""
    for pin, net in instance.pins.items():
        if isinstance(net, list):
            width = len(net)
            for index, bit in enumerate(net):
                yield f"{pin}[{width - 1 - index}]", bit
        else:
            yield pin, net


def drivers(instances):
    """Map each net to the instance and output pin that drives it."""
    found = {}
    for instance in instances.values():
        for pin, net in pin_bits(instance):
            if pin.split("[")[0] in OUTPUT_PINS:
                found[net] = (instance, pin)
    return found


def is_scan_flop(instance):
    return "SCD" in instance.pins and "SCE" in instance.pins


def is_repeater(instance):
    return re.match(r"sg13g2_(buf|dlygate\w*|inv)_\d+$", instance.cell) is not None


def trace_chain(driven_by, scan_out_net):
    """Follow a chain back from its output net through buffers and inverters.

    Returns the scan flops in shift order, the net that feeds the first of them and
    the number of inverters passed."""
    chain = []
    seen = set()
    inverters = 0
    net = scan_out_net
    while net in driven_by:
        instance, _ = driven_by[net]
        if instance.name in seen:
            break
        seen.add(instance.name)
        if is_repeater(instance):
            inverters += instance.cell.startswith("sg13g2_inv")
            net = instance.pins["A"]
        elif is_scan_flop(instance):
            chain.append(instance)
            net = instance.pins["SCD"]
        else:
            break
    chain.reverse()
    return chain, net, inverters
