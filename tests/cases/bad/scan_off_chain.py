#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^ *(SDF\w+) +(\\\S+ |\w+) *\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def written(net):
    # An escaped name ends at white space.
    return net + " " if net.startswith("\\") else net


source, output = sys.argv[1], sys.argv[2]
text = open(source).read()

# SCAN FLOPS
flops = []
for match in INSTANCE.finditer(text):
    pins = {}
    for pin in PIN.finditer(match.group(3)):
        pins[pin.group(1)] = (pin.group(2).strip(), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
    flops.append({"name": match.group(2).strip(), "master": match.group(1), "pins": pins})

flop_by_output = {}
flops_by_scan_input = {}
for flop in flops:
    if "QN" in flop["pins"]:
        flop_by_output[flop["pins"]["QN"][0]] = flop
    if "SI" in flop["pins"]:
        flops_by_scan_input.setdefault(flop["pins"]["SI"][0], []).append(flop)

# CHOSEN FLOP
# The first functional flop that takes its scan input straight from one flop and passes its output straight to the
# scan input of exactly one other.
chosen = None
for flop in flops:
    if flop["name"].startswith("spare_") or "SI" not in flop["pins"] or "QN" not in flop["pins"]:
        continue
    scan_input = flop["pins"]["SI"][0]
    previous = flop_by_output.get(scan_input)
    following = flops_by_scan_input.get(flop["pins"]["QN"][0], [])
    if previous is not None and previous is not flop and len(following) == 1 and following[0] is not flop \
            and len(flops_by_scan_input[scan_input]) == 1:
        chosen = flop
        break
if chosen is None:
    sys.exit("bad input: no flop sits between two flops of a chain")

# The following flop takes the chain straight from the previous one, and the chosen flop's scan input is tied low.
following = following[0]
edits = [(following["pins"]["SI"][1], following["pins"]["SI"][2], written(previous["pins"]["QN"][0])),
         (chosen["pins"]["SI"][1], chosen["pins"]["SI"][2], "1'b0")]
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
open(output, "w").write(text)
print(f"bad input: flop {chosen['name']} ({chosen['master']}) taken off its chain, {following['name']} now follows "
      f"{previous['name']} and the scan input of {chosen['name']} is tied low")
