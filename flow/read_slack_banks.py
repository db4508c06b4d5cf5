#!/usr/bin/env python3
"""Read slack by bank from sign-off's timing table"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table", help="sign-off's sta.tsv of the functional mode at the slow corner")
args = parser.parse_args()

# Take the setup rows from an SRAM read data pin to a capture flop
worst = {}
rows = 0
try:
    lines = open(args.table).read().splitlines()
except OSError as error:
    sys.exit(f"read_slack_banks: FAIL, {error}")
for line in lines:
    fields = line.split("\t")
    if fields[:3] != ["slack", "max", "setup"] or len(fields) < 7:
        continue
    rows += 1
    end, start = fields[5], fields[6]
    match = re.match(r"g_bank\[(\d+)\]\.u_bank\.capture\[\d+\]", end)
    if not match or ".u_sram.u_macro/A_DOUT[" not in start:
        continue
    bank = int(match.group(1))
    slack = float(fields[4])
    worst[bank] = min(slack, worst.get(bank, slack))

# Report every bank, or fail on a table without them
if rows == 0 or len(worst) != 10:
    sys.exit(f"read_slack_banks: FAIL, {rows} setup rows and {len(worst)} banks with read paths in {args.table}")
print(f"{'bank':<6} {'worst_ns':>10}")
for bank in sorted(worst):
    print(f"{bank:<6} {worst[bank]:>10.3f}")
