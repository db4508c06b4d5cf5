#!/usr/bin/env python3
# Damaged scan chain netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from check_floorplan import read_spare_settings  # noqa: E402

SCAN_DATA = re.compile(r"\.SCD\(([^()]*)\)")
CLOCK = re.compile(r"\.CLK\(([^()]*)\)")
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl")


def clock_spare(text, instances, chain, settings):
    """Put the clock pin of the first spare flop on the clock net of the chain's first flop."""
    spares = read_spare_settings(open(settings).read())
    if spares is None:
        print(f"scan damage: {settings} lacks the spare cell settings")
        return None
    flops = sorted((instance for name, instance in instances.items()
                    if name.startswith(spares["prefix"]) and netlist.is_scan_flop(instance)),
                   key=lambda instance: instance.span[0])
    if not flops:
        print(f"scan damage: no spare flop named {spares['prefix']}N_... in the netlist")
        return None
    spare = flops[0]
    clock = CLOCK.search(text, *chain[0].span)
    tied = CLOCK.search(text, *spare.span)
    if clock is None or tied is None:
        print("scan damage: no CLK connection found on the chain's first flop or the spare")
        return None
    print(f"scan damage: CLK of the spare {spare.name} moved from {tied.group(1).strip()} to "
          f"{clock.group(1).strip()}, the clock of {chain[0].name}")
    return text[:tied.start(1)] + clock.group(1) + text[tied.end(1):]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the scan inputs of two flops of one chain swapped, "
                                                 "or with a spare flop on a functional clock.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--spare-clock", action="store_true",
                        help="instead put a spare flop's clock on the clock net of the chain's first flop")
    parser.add_argument("--settings", default=SETTINGS, help="flow settings with the spare prefix")
    arguments = parser.parse_args()

    text, instances = netlist.read_netlist(arguments.netlist)
    chain, _, _ = netlist.trace_chain(netlist.drivers(instances), f"scan_out[{arguments.chain}]")
    if len(chain) < 3:
        print(f"scan damage: chain {arguments.chain} has {len(chain)} flops, too few to damage")
        return 1
    if arguments.spare_clock:
        text = clock_spare(text, instances, chain, arguments.settings)
        if text is None:
            return 1
        with open(arguments.output, "w") as handle:
            handle.write(text)
        print(f"scan damage: wrote {arguments.output}")
        return 0

    # Swap the scan data of the flops a third and two thirds along the chain, which cuts
    # the flops between them out of the chain
    picked = [chain[len(chain) // 3], chain[2 * len(chain) // 3]]
    sources = []
    for instance in picked:
        start, end = instance.span
        sources.append(SCAN_DATA.search(text, start, end))
    if None in sources:
        print("scan damage: no SCD connection found on the picked flops")
        return 1
    edits = sorted([(sources[0], sources[1].group(1)), (sources[1], sources[0].group(1))],
                   key=lambda edit: edit[0].start(1), reverse=True)
    for match, net in edits:
        text = text[:match.start(1)] + net + text[match.end(1):]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"scan damage: chain {arguments.chain}, SCD of {picked[0].name} (position {len(chain) // 3 + 1}) "
          f"and {picked[1].name} (position {2 * len(chain) // 3 + 1}) swapped in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
