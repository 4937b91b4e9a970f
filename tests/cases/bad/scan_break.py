#!/usr/bin/env python3
"""Bad input for the scan flush: a copy of a netlist with the scan input of its first scan flop tied to zero,
which breaks one chain. Written for scripts/check_bad_inputs."""
import re
import sys

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"\.SI\(([^()]*)\)", text)
if not match:
    sys.exit("bad input: no SI pin in the netlist")
text = text[:match.start()] + ".SI(1'b0)" + text[match.end():]
open(output, "w").write(text)
print(f"bad input: SI tied to 0 where it was {match.group(1).strip()}")
