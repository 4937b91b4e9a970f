#!/usr/bin/env python3
"""Bad input for the four-state reset check on a netlist: a copy in which the flop behind out_valid takes its own
value as its next state, so that neither reset reaches it. Written for scripts/check_bad_inputs."""
import re
import sys

PORT = "out_valid"

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()

# Instances with their output pins
instance_pattern = re.compile(r"^ *(\w+) +(\\\S+ |\w+) *\((.*?)\);", re.M | re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
drivers = {}
for match in instance_pattern.finditer(text):
    master = match.group(1)
    pins = dict(pin_pattern.findall(match.group(3)))
    for pin in ("Y", "QN"):
        if pin in pins:
            drivers[pins[pin].strip()] = (match, master, pins)

# Buffers and inverters back to the flop
net = PORT
while True:
    if net not in drivers:
        sys.exit(f"bad input: no cell drives {net}")
    match, master, pins = drivers[net]
    if master.startswith(("BUF", "INV", "HB")):
        net = pins["A"].strip()
        continue
    if master.startswith("SDF") and "D" in pins:
        break
    sys.exit(f"bad input: {net} is driven by {master}, not by a buffer, an inverter or a scan flop")

name = match.group(2).strip()
hold = "xprop_bad_hold"
if re.search(rf"\b{hold}\b", text):
    sys.exit(f"bad input: the netlist already holds {hold}")
statement = re.sub(r"\.D\(\s*[^()]*?\s*\)", f".D({hold})", match.group(0), count=1)
# An escaped name ends at white space.
output_net = pins["QN"] + (" " if pins["QN"].startswith("\\") else "")
inverter = f" wire {hold};\n INVx1_ASAP7_75t_R {hold}_cell (.A({output_net}), .Y({hold}));\n"
text = text[:match.start()] + inverter + statement + text[match.end():]
open(output, "w").write(text)
print(f"bad input: flop {name} ({master}) behind {PORT} holds its own value, its D was {pins['D'].strip()}")
