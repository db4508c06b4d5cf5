#!/usr/bin/env python3
# Damaged scan chain netlist

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_DATA = re.compile(r"\.SCD\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the scan inputs of two flops of one chain swapped.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0)
    arguments = parser.parse_args()

    text, instances = netlist.read_netlist(arguments.netlist)
    chain, _, _ = netlist.trace_chain(netlist.drivers(instances), f"scan_out[{arguments.chain}]")
    if len(chain) < 3:
        print(f"scan damage: chain {arguments.chain} has {len(chain)} flops, too few to damage")
        return 1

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
