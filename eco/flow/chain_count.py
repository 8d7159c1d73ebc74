#!/usr/bin/env python3
# Scan chain count of the ECO netlist

import argparse
import re
import sys


def fail(message):
    print(f"FAIL chain_count: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Check that the scan chains hold every scan flop of the ECO netlist.")
parser.add_argument("--netlist", required=True, action="append",
                    help="netlist (6_final.v); FILE*N counts it N times, as for a partition placed N times in a top")
parser.add_argument("--log", required=True, help="log of scripts/scan_shift on that netlist")
arguments = parser.parse_args()

# Count the scan flops, leaving out the spare flops that the ECO did not use, whose data input is still tied low
flops = 0
unused = 0
for entry in arguments.netlist:
    path, _, copies = entry.partition("*")
    copies = int(copies) if copies else 1
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    netlist_flops = 0
    netlist_unused = 0
    for name, pins in re.findall(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        data = re.search(r"\.D\(\s*\\?(\S+?)\s*\)", pins)
        if name.startswith("spare_") and data and data.group(1).startswith("spare_low_"):
            netlist_unused += 1
        else:
            netlist_flops += 1
    if netlist_flops == 0:
        fail(f"no scan flop found in {path}")
    print(f"chain_count: {path}: {netlist_flops} scan flops in use, {netlist_unused} spare flops unused"
          + (f", counted {copies} times" if copies > 1 else ""))
    flops += copies * netlist_flops
    unused += copies * netlist_unused
print(f"chain_count: {flops} scan flops in use, {unused} spare flops unused")

# Add up the chain lengths that the shift simulation found
lengths = None
for line in open(arguments.log):
    found = re.match(r"scan_shift: passed, \d+ chains of ([\d ]+) flops", line)
    if found:
        lengths = [int(length) for length in found.group(1).split()]
if lengths is None:
    fail(f"no passing chain lengths in {arguments.log}")
if sum(lengths) != flops:
    fail(f"the chains hold {sum(lengths)} flops ({' + '.join(map(str, lengths))}), the netlist uses {flops}")
print(f"chain_count: passed, the chains hold all {flops} scan flops in use")
