#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# KIT UPDATE
BANNED = [r"R:\w+xp33", r"L:\w+xp33", r"SL:\w+xp33", r"SL:XOR2\w*", r"SL:XNOR2\w*"]
CAPACITANCE_SCALE = {"M1": 1.10, "M2": 1.10, "M3": 1.10, "M4": 1.10, "M5": 1.06, "M6": 1.06, "M7": 1.06}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ["SS", "TT", "FF"]
LIBRARY_FILES = {
    "AO": "211120.lib.gz",
    "INVBUF": "220122.lib.gz",
    "OA": "211120.lib.gz",
    "SEQ": "220123.lib",
    "SIMPLE": "211120.lib.gz",
}
TECHNOLOGY_LEF = "asap7_tech_1x_201209.lef"


class KitError(Exception):
    pass


def read_text(path):
    data = path.read_bytes()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode()


def write_text(path, text):
    data = text.encode()
    if path.suffix == ".gz":
        data = gzip.compress(data, mtime=0)
    path.write_bytes(data)


def cell_patterns(bans):
    """Whole-name expressions from FLAVOUR:STEM entries."""
    patterns = []
    for ban in bans:
        flavour, _, stem = ban.partition(":")
        if flavour not in FLAVOURS or not stem:
            raise KitError("a ban is FLAVOUR:STEM with FLAVOUR one of %s, not %s" % (", ".join(FLAVOURS), ban))
        patterns.append("(%s)_ASAP7_75t_%s" % (stem, flavour))
    return patterns


def banned(name, patterns):
    return any(re.fullmatch(pattern, name) for pattern in patterns)


# CELL LEF
def lef_cells(text):
    return re.findall(r"(?m)^MACRO\s+(\S+)", text)


def strip_lef(text, patterns):
    removed = []

    def drop(match):
        if banned(match.group(1), patterns):
            removed.append(match.group(1))
            return ""
        return match.group(0)

    kept = re.sub(r"(?ms)^MACRO\s+(\S+)\s*\n.*?^END\s+\1\s*\n\s*", drop, text)
    return kept, removed


# LIBERTY
def liberty_cells(text):
    return re.findall(r"(?m)^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)


def group_end(text, start):
    """Index after the brace that closes the group opened at or after start, with comments and strings skipped."""
    depth, position = 0, text.index("{", start)
    scanner = re.compile(r'/\*.*?\*/|"(?:\\.|[^"\\])*"|[{}]', re.S)
    for token in scanner.finditer(text, position):
        if token.group(0) == "{":
            depth += 1
        elif token.group(0) == "}":
            depth -= 1
            if depth == 0:
                return token.end()
    raise KitError("unbalanced braces after offset %d" % start)


def strip_liberty(text, patterns):
    removed, pieces, position = [], [], 0
    for match in re.finditer(r"(?m)^[ \t]*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        if match.start() < position or not banned(match.group(1), patterns):
            continue
        end = group_end(text, match.end())
        if text[end:end + 1] == "\n":
            end += 1
        pieces.append(text[position:match.start()])
        position = end
        removed.append(match.group(1))
    pieces.append(text[position:])
    return "".join(pieces), removed


# GDS
def gds_records(data):
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            break
        yield data[position:position + length]
        position += length


def gds_name(record):
    return record[4:].rstrip(b"\0").decode()


def strip_gds(data, patterns):
    kept, removed, structure, references = [], [], [], set()
    for record in gds_records(data):
        kind = record[2]
        if kind == 0x05:
            structure = [record]
            continue
        if structure:
            structure.append(record)
            if kind == 0x12:
                references.add(gds_name(record))
            if kind == 0x07:
                name = next(gds_name(part) for part in structure if part[2] == 0x06)
                if banned(name, patterns):
                    removed.append(name)
                else:
                    kept.extend(structure)
                structure = []
            continue
        kept.append(record)
    if references & set(removed):
        raise KitError("a kept GDS cell references a removed one: %s" % ", ".join(sorted(references & set(removed))))
    return b"".join(kept), removed


# PLACEMENT RC
def scale_set_rc(text):
    scaled = {}

    def scale(match):
        layer, value = match.group(2), float(match.group(3))
        factor = CAPACITANCE_SCALE.get(layer)
        if factor is None:
            return match.group(0)
        scaled[layer] = (value, value * factor)
        return "%s%.5E" % (match.group(1), value * factor)

    text = re.sub(r"(?m)^(set_layer_rc\s+-layer\s+(\S+)\s.*?-capacitance\s+)(\S+)", scale, text)
    missing = sorted(set(CAPACITANCE_SCALE) - set(scaled))
    if missing:
        raise KitError("setRC.tcl has no capacitance for %s" % ", ".join(missing))

    # The averages for signal and clock wires stand for M1 to M4 routing, so they take the 10% of those layers.
    average = max(CAPACITANCE_SCALE.values())
    averages = 0

    def scale_average(match):
        nonlocal averages
        averages += 1
        return "%s%.5E" % (match.group(1), float(match.group(2)) * average)

    text = re.sub(r"(?m)^(set_wire_rc\s+-(?:signal|clock)\s.*?-capacitance\s+)(\S+)", scale_average, text)
    if averages != 2:
        raise KitError("setRC.tcl has %d set_wire_rc averages, expected 2" % averages)
    return text, scaled


# EXTRACTION RULES
def scale_rules(text):
    """Coupling (second column) and fringe (third) of every table that belongs to a scaled layer's wire."""
    lines, counts, layer, table, factor = text.split("\n"), {}, None, None, None
    number = r"[-+]?[\d.]+(?:[eE][-+]?\d+)?"
    for index, line in enumerate(lines):
        heading = re.match(r"Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b", line)
        if heading:
            layer, table = "M" + heading.group(1), heading.group(2)
            if re.search(r"OVER\s+\d+\s+UNDER", line):
                table = "OVERUNDER"
            factor = CAPACITANCE_SCALE.get(layer)
            continue
        if line.startswith("END DIST") or line.startswith("DIST "):
            continue
        row = re.fullmatch(r"\s*(%s)\s+(%s)\s+(%s)\s+(%s)\s*" % ((number,) * 4), line)
        if not row or factor is None:
            continue
        if table == "RESOVER":
            # These rows hold two spacings and a resistance, no capacitance.
            continue
        coupling, fringe = float(row.group(2)) * factor, float(row.group(3)) * factor
        lines[index] = "%s %g %g %s" % (row.group(1), coupling, fringe, row.group(4))
        counts[layer, table] = counts.get((layer, table), 0) + 1
    missing = sorted(set(CAPACITANCE_SCALE) - {layer for layer, _ in counts})
    if missing:
        raise KitError("the extraction rules have no capacitance rows for %s" % ", ".join(missing))
    return "\n".join(lines), counts


def rule_rows(text):
    """{(layer, heading, row number): (coupling, fringe)} outside the resistance tables."""
    rows, heading, count = {}, None, 0
    for line in text.split("\n"):
        if line.startswith("Metal "):
            heading, count = line.strip(), 0
            continue
        fields = line.split()
        if len(fields) == 4 and heading and " RESOVER" not in heading and re.match(r"[\d.]", fields[0]):
            rows[heading, count] = (float(fields[1]), float(fields[2]))
            count += 1
    return rows


# TECHNOLOGY LEF
def add_resistance(text, set_rc):
    """Write the kit's own sheet and via resistances into the layers, from setRC.tcl."""
    per_micron = {layer: float(value) for layer, value in
                  re.findall(r"(?m)^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", set_rc)}
    per_cut = {layer: float(value) for layer, value in
               re.findall(r"(?m)^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", set_rc)}
    widths = {layer: float(width) for layer, width in
              re.findall(r"(?ms)^LAYER\s+(M\d)\s*\n.*?^\s*WIDTH\s+([\d.]+)\s*;", text)}
    # M8, M9 and Pad have none in the kit. They take the highest layer's and cut's figures, as the sign-off tool assumes for this kit.
    top_layer = max(per_micron, key=lambda name: int(name[1:]))
    top_cut = max(per_cut, key=lambda name: int(name[1:]))
    sheet = {layer: per_micron[layer] * 1000 * widths[layer] for layer in per_micron}
    for layer in ("M8", "M9", "Pad"):
        sheet.setdefault(layer, sheet[top_layer])
    cut = {layer: value * 1000 for layer, value in per_cut.items()}
    cut.setdefault("V9", cut[top_cut])

    def insert(match):
        name, body = match.group(1), match.group(2)
        if re.search(r"^\s*RESISTANCE\b", body, re.M):
            return match.group(0)
        if name in sheet and re.search(r"TYPE\s+ROUTING", body):
            line = "  RESISTANCE RPERSQ %.4f ;\n" % sheet[name]
        elif name in cut and re.search(r"TYPE\s+CUT", body):
            line = "  RESISTANCE %.2f ;\n" % cut[name]
        else:
            return match.group(0)
        return "LAYER %s\n%s%sEND %s" % (name, body, line, name)

    return re.sub(r"(?ms)^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", insert, text), sheet, cut


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7"))
    parser.add_argument("--out", default="build/kit_update")
    parser.add_argument("--ban", action="append", help="FLAVOUR:STEM, a regular expression for the name ahead of "
                        "_ASAP7_75t_FLAVOUR; replaces the release's list")
    arguments = parser.parse_args()
    platform, out = Path(arguments.platform), Path(arguments.out)
    patterns = cell_patterns(arguments.ban or BANNED)
    log = []

    if not (platform / "lef" / TECHNOLOGY_LEF).exists():
        raise KitError("no ASAP7 platform at %s" % platform)
    for folder in ("lef", "lib", "gds"):
        (out / folder).mkdir(parents=True, exist_ok=True)
    log.append("platform %s" % platform.resolve())
    log.append("banned patterns %s" % " ".join(patterns))

    # STANDARD CELL LEF
    removed_by_flavour = {}
    for flavour in FLAVOURS:
        name = "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour
        text = read_text(platform / "lef" / name)
        kept, removed = strip_lef(text, patterns)
        removed_by_flavour[flavour] = set(removed)
        write_text(out / "lef" / name, kept)
        log.append("lef %s: %d of %d cells removed" % (name, len(removed), len(lef_cells(text))))
        log.extend("  removed %s" % cell for cell in sorted(removed))

    found = set().union(*removed_by_flavour.values())
    unmatched = [pattern for pattern in patterns if not any(re.fullmatch(pattern, cell) for cell in found)]
    if unmatched:
        raise KitError("no cell of the kit matches %s" % ", ".join(unmatched))

    # LIBERTY
    for flavour, vt in FLAVOURS.items():
        for corner in CORNERS:
            removed_here = []
            for part, ending in LIBRARY_FILES.items():
                name = "asap7sc7p5t_%s_%s_%s_nldm_%s" % (part, vt, corner, ending)
                text = read_text(platform / "lib" / "NLDM" / name)
                kept, removed = strip_liberty(text, patterns)
                write_text(out / "lib" / name, kept)
                removed_here.extend(removed)
                log.append("lib %s: %d of %d cells removed" % (name, len(removed), len(liberty_cells(text))))
            if sorted(removed_here) != sorted(removed_by_flavour[flavour]):
                difference = set(removed_here) ^ removed_by_flavour[flavour]
                raise KitError("%s %s: Liberty and LEF removals differ in %s" % (vt, corner, ", ".join(sorted(difference))))

    # GDS
    for flavour in FLAVOURS:
        name = "asap7sc7p5t_28_%s_220121a.gds" % flavour
        kept, removed = strip_gds((platform / "gds" / name).read_bytes(), patterns)
        (out / "gds" / name).write_bytes(kept)
        log.append("gds %s: %d cells removed" % (name, len(removed)))
        if set(removed) != removed_by_flavour[flavour]:
            raise KitError("%s: GDS and LEF removals differ" % name)

    # PLACEMENT RC
    set_rc = read_text(platform / "setRC.tcl")
    scaled_rc, scaled = scale_set_rc(set_rc)
    write_text(out / "setRC.tcl", scaled_rc)
    for layer, (before, after) in sorted(scaled.items()):
        log.append("setRC %s capacitance %.5E -> %.5E (x%.2f)" % (layer, before, after, CAPACITANCE_SCALE[layer]))

    # EXTRACTION RULES
    rules = read_text(platform / "rcx_patterns.rules")
    scaled_rules, counts = scale_rules(rules)
    write_text(out / "rcx_patterns.rules", scaled_rules)
    for (layer, table), count in sorted(counts.items()):
        log.append("rcx %s %s: %d rows, coupling and fringe x%.2f" % (layer, table, count, CAPACITANCE_SCALE[layer]))

    # TECHNOLOGY LEF
    technology, sheet, cut = add_resistance(read_text(platform / "lef" / TECHNOLOGY_LEF), set_rc)
    write_text(out / "lef" / TECHNOLOGY_LEF, technology)
    log.append("tech lef: sheet resistance %s" % " ".join("%s=%.4f" % item for item in sorted(sheet.items())))
    log.append("tech lef: cut resistance %s" % " ".join("%s=%.2f" % item for item in sorted(cut.items())))

    # SELF-CHECK
    remaining = []
    for path in sorted(out.rglob("*")):
        if path.suffix in (".lef", ".lib", ".gz"):
            text = read_text(path)
            names = lef_cells(text) if ".lef" in path.suffixes else liberty_cells(text)
            remaining += ["%s in %s" % (name, path.name) for name in names if banned(name, patterns)]
    if remaining:
        raise KitError("banned cells remain: %s" % ", ".join(remaining))
    before, after = rule_rows(rules), rule_rows(read_text(out / "rcx_patterns.rules"))
    if before.keys() != after.keys():
        raise KitError("the extraction rules lost or gained rows")
    for (heading, row), values in before.items():
        factor = CAPACITANCE_SCALE.get("M" + heading.split()[1], 1.0)
        for old, new in zip(values, after[heading, row]):
            if abs(new - old * factor) > 1e-5 * abs(old * factor) + 1e-12:
                raise KitError("%s row %d: %g is not %g x %.2f" % (heading, row, new, old, factor))

    total = sum(len(cells) for cells in removed_by_flavour.values())
    log.append("removed %d cells in all, check passed" % total)
    (out / "kit_update.log").write_text("\n".join(log) + "\n")
    print("\n".join(line for line in log if not line.startswith("lib ")))


if __name__ == "__main__":
    try:
        main()
    except (KitError, OSError) as error:
        print("make_updated_kit: FAIL: %s" % error, file=sys.stderr)
        sys.exit(1)
