# Changed cone of a functional fix

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from netlist import drivers, pin_bits, read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr\w*|dl\w*|slgcp\w*|lgcp\w*)_\d+$|RM_IHPSG13")
DATA_PINS = ("D",)


def register(instances, pattern):
    """Return the one flip-flop whose name matches the pattern."""
    found = [instance for name, instance in instances.items()
             if re.search(pattern, name) and SEQUENTIAL.match(instance.cell)]
    if len(found) != 1:
        raise SystemExit(f"FAIL register {pattern}: {len(found)} flip-flops match")
    return found[0]


def cone(instances, flop):
    """Return the gates between the flop's data pin and registers, ports or ties, and the
    signals where the cone starts."""
    driven_by = drivers(instances)
    gates = {}
    starts = set()
    pending = [flop.pins[pin] for pin in DATA_PINS if pin in flop.pins]
    while pending:
        net = pending.pop()
        if net not in driven_by:
            starts.add(net)
            continue
        instance, _ = driven_by[net]
        if SEQUENTIAL.match(instance.cell) or instance.cell.startswith("sg13g2_tie"):
            starts.add(net)
            continue
        if instance.name in gates:
            continue
        gates[instance.name] = instance
        for pin, bit in pin_bits(instance):
            if pin not in ("X", "Y"):
                pending.append(bit)
    return gates, starts


def main():
    parser = argparse.ArgumentParser(description="count the cells in the data cones of changed registers")
    parser.add_argument("--base", required=True, help="the base's synthesized netlist")
    parser.add_argument("--fixed", required=True, help="the fix's synthesized netlist")
    parser.add_argument("--register", action="append", required=True,
                        help="pattern of a changed or new register's instance name")
    arguments = parser.parse_args()

    print(f"changed cone: reading {arguments.base} and {arguments.fixed}")
    _, base = read_netlist(arguments.base)
    _, fixed = read_netlist(arguments.fixed)
    union = {}
    flops = collections.Counter()
    for pattern in arguments.register:
        fixed_flop = register(fixed, pattern)
        fixed_gates, fixed_starts = cone(fixed, fixed_flop)
        kinds = collections.Counter(gate.cell for gate in fixed_gates.values())
        flops[fixed_flop.cell] += 1
        matches = [name for name in base if re.search(pattern, name)]
        if matches:
            base_gates, _ = cone(base, register(base, pattern))
            before = f"{len(base_gates)} gates in the base"
        else:
            before = "new register"
        print(f"register {fixed_flop.name} ({fixed_flop.cell}): {len(fixed_gates)} gates, {before}")
        print(f"  starts: {' '.join(sorted(fixed_starts))}")
        for cell, count in sorted(kinds.items()):
            print(f"  {count:3d} {cell}")
        union.update(fixed_gates)
    total = collections.Counter(gate.cell for gate in union.values())
    repeaters = sum(count for cell, count in total.items() if re.match(r"sg13g2_(buf|inv)_", cell))
    print(f"changed cone: {len(union)} gates, {repeaters} of them buffers and inverters, "
          f"and {sum(flops.values())} flip-flops")
    for cell, count in sorted((total + flops).items()):
        print(f"  {count:3d} {cell}")


if __name__ == "__main__":
    main()
