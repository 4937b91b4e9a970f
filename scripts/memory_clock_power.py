import csv
import re
import sys
from pathlib import Path

CLOCK_PINS = ("rclk", "wclk", "clk")


def fail(message):
    print(f"memory_clock_power: FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: memory_clock_power.py SIGNOFF_RUN_DIR")
run = Path(sys.argv[1])
activity_file = run / "activity" / "activity.tcl"
instances_file = run / "power" / "instances.tsv"
for path in (activity_file, instances_file):
    if not path.is_file():
        fail(f"no {path}")

# PIN ACTIVITY
# Toggles per second of each memory clock pin over the power run's window. Pulses per cycle are taken against the
# clk port's own rate in that window, because the bench rounds its quarter-period delays to 1 ps (1.204 ns).
rates = {}
clock_rate = None
pattern = re.compile(r'set "::so::activity\((\S+\.u_macro)\.(\w+)\)" \{(\S+) (\S+)\}')
for line in activity_file.read_text().splitlines():
    match = pattern.match(line)
    if match and match.group(2) in CLOCK_PINS:
        rates.setdefault(match.group(1), {})[match.group(2)] = float(match.group(3))
    elif line.startswith('set "::so::activity(clk)" {'):
        clock_rate = float(line.split("{")[1].split()[0])
if not clock_rate:
    fail(f"no activity of the clk port in {activity_file}")

# MACRO POWER
# The memory Liberty puts its internal energy on the clock pins, so a macro's internal power is shared among its
# clock pins by their toggle rates.
rows = []
with instances_file.open() as table:
    for row in csv.DictReader(table, delimiter="\t"):
        if not row["cell"].startswith("fake"):
            continue
        name = row["instance"]
        if name not in rates:
            fail(f"no clock pin activity for {name}")
        internal = float(row["internal_w"])
        total_rate = sum(rates[name].values())
        for pin, rate in sorted(rates[name].items()):
            share = internal * rate / total_rate if total_rate > 0 else 0.0
            rows.append((name, row["cell"], pin, rate, share))
if len(rows) != 16:
    fail(f"expected 16 memory clock pins, found {len(rows)}")

# REPORT
print(f"clk port {clock_rate / 2e6:.2f} MHz in the power run's window")
print(f"{'memory':34} {'macro':20} {'pin':5} {'pulses per cycle':>16} {'power (mW)':>11}")
for name, cell, pin, rate, power in rows:
    print(f"{name:34} {cell:20} {pin:5} {rate / clock_rate:16.4f} {1e3 * power:11.3f}")
print(f"{'sum':61} {sum(rate for *_, rate, _ in rows) / clock_rate:16.3f} {1e3 * sum(power for *_, power in rows):11.2f}")
