# Scan chain report of a netlist

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
import netlist  # noqa: E402


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description="write the scan chains of a netlist in the stitch's report format")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitch's report, for the chains and their clocks")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"chains: tracing {arguments.netlist}")
    _, instances = netlist.read_netlist(arguments.netlist)
    driven_by = netlist.drivers(instances)
    lines = []
    with open(arguments.chains) as handle:
        for line in handle:
            index, clock, length = line.split()[:3]
            chain, start, _ = netlist.trace_chain(driven_by, f"scan_out[{index}]")
            if start != f"scan_in[{index}]":
                sys.exit(f"FAIL chain {index}: traced back to {start}, not to scan_in[{index}]")
            lines.append(f"{index} {clock} {len(chain)} {escaped(chain[0].name)} {escaped(chain[-1].name)}")
            change = len(chain) - int(length)
            print(f"chains: chain {index} ({clock}) {len(chain)} flops, {change:+d} against the stitch")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"chains: wrote {arguments.out}")


if __name__ == "__main__":
    main()
