#!/usr/bin/env python3
import argparse
import importlib.machinery
import importlib.util
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PROBE = ROOT / "tests" / "power" / "fse_end_mark_probe.sv"
KIT_CELL = re.compile(r"\b(\w+)_ASAP7_75t_(L|R|SL)\b")
CASE = "workload"


def fail(message):
    print(f"power_window: FAIL: {message}")
    sys.exit(1)


def run(command, log, limit, folder):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return None


# CASE FILES
# Words up to the closing line of all ones, comments left out.
def case_words(path, bits):
    if not path.is_file():
        fail(f"no {path}")
    words = []
    for line in path.read_text().splitlines():
        text = line.split("//")[0].strip()
        if not text:
            continue
        word = int(text, 16)
        if word == (1 << bits) - 1:
            return words
        words.append(word)
    fail(f"{path} has no closing line")


# The bench keeps an end mark that falls in a core reset of the case out of its list, so it is left out here too.
def case_end_lines(cases, name):
    stimulus = case_words(cases / f"{name}.stimulus.hex", 48)
    in_reset = set()
    for access in case_words(cases / f"{name}.axi.hex", 108):
        if access >> 104 == 4:
            line = access >> 80 & 0xFFFFFF
            in_reset.update(range(line, line + (access & 0xFFFFFFFF)))
    return [line for line, word in enumerate(stimulus) if word >> 4 & 1 and line not in in_reset]


# KIT MODELS
# The scan flush's reader knows the kit's model files and copies a netlist for simulation.
def scan_reader():
    loader = importlib.machinery.SourceFileLoader("scan_flush", str(ROOT / "scripts" / "scan_flush"))
    reader = importlib.util.module_from_spec(importlib.util.spec_from_loader(loader.name, loader))
    loader.exec_module(reader)
    return reader


# The kit models RVT cells only. An L or SL cell of the RTL takes the RVT model under its own name.
def flavour_models(names, libraries, out):
    texts = [path.read_text() for path in libraries]
    copies = []
    for cell in sorted(names):
        base, flavour = KIT_CELL.fullmatch(cell).groups()
        if flavour == "R":
            continue
        pattern = re.compile(rf"^module\s+{base}_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)
        found = next((match.group(0) for text in texts if (match := pattern.search(text))), None)
        if found is None:
            fail(f"no kit model for {cell}")
        copies.append(found.replace(f"{base}_ASAP7_75t_R", cell, 1))
    path = out / "flavours.v"
    path.write_text("\n\n".join(copies) + "\n")
    return path


# NETLIST COPY
# Every kit cell maps to its RVT model, and flop outputs are delayed by 1 ps against races on the clock tree.
def netlist_sources(reader, netlist_path, out):
    text = netlist_path.read_text()
    try:
        netlist = reader.Netlist(text)
    except reader.NetlistError as error:
        fail(f"{netlist_path}: {error}")
    models = reader.read_cell_models()
    macros = reader.macro_names()
    renamed = {}
    for master in sorted({instance["master"] for instance in netlist.instances}):
        model = reader.model_name(master, models, macros)
        if model is None:
            fail(f"no simulation model for {master}")
        flop = model in models and models[model]["kind"] == "flop"
        renamed[master] = f"{model}_delayed" if flop else model
    reader.write_harness(netlist, text, models, renamed, out)
    print(f"power_window: {netlist_path}: {len(netlist.instances)} cells")
    return [out / "netlist.v", out / "cells.v"]


def main():
    parser = argparse.ArgumentParser(prog="power_window")
    parser.add_argument("--out", default=str(ROOT / "build" / "fse" / "power_window"))
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design.json of the sources to simulate, with paths from the top of the checkout")
    parser.add_argument("--netlist", help="simulate this netlist of the block instead of the RTL")
    parser.add_argument("--check", nargs="*", default=[], metavar="CONFIG",
                        help="sign-off configurations whose [power] window must be the one derived")
    parser.add_argument("--build-limit", type=int, default=1800)
    parser.add_argument("--run-limit", type=int, default=900)
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # INPUTS
    design_path = ROOT / arguments.design
    if not design_path.is_file():
        fail(f"no {design_path}")
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    runs = [entry for entry in bench["plusargs"] if f"+test={CASE}" in entry.split()]
    if len(runs) != 1:
        fail(f"design.json has {len(runs)} bench runs of +test={CASE}")
    plusargs = runs[0].split() + [f"+period_ns={design['clocks'][0]['period_ns']}"]
    run_name = ",".join(argument.lstrip("+") for argument in runs[0].split())
    folders = [ROOT / name for name in bench["data"] if (ROOT / name / f"{CASE}.stimulus.hex").is_file()]
    if not folders:
        fail(f"no {CASE} case in the bench's data folders {', '.join(bench['data'])}")
    case_ends = case_end_lines(folders[0], CASE)
    if len(case_ends) < 3:
        fail(f"case {CASE} has {len(case_ends)} end marks")
    macro_models = [ROOT / "tb" / "macros" / f"{name}.sv" for name in design["macros"]]
    bench_files = [ROOT / name for name in bench["files"]]
    for path in [PROBE, *macro_models, *bench_files]:
        if not path.is_file():
            fail(f"no {path}")

    # SOURCES
    reader = scan_reader()
    libraries = [reader.MODEL_DIR / name for name in reader.MODEL_FILES]
    for path in libraries:
        if not path.is_file():
            fail(f"no {path}")
    if arguments.netlist:
        netlist = Path(arguments.netlist).resolve()
        if not netlist.is_file():
            fail(f"no {netlist}")
        block = netlist_sources(reader, netlist, out)
    else:
        block = [ROOT / name for name in design["files"]]
        cells = set()
        for path in block:
            cells.update(match.group(0) for match in KIT_CELL.finditer(path.read_text()))
        block.append(flavour_models(cells, libraries, out))
    sources = bench_files + block + macro_models + [PROBE]

    # BUILD
    # Both the bench and the probe are top modules, and the kit files are libraries, so that no unused cell
    # becomes a top.
    program = out / "obj" / "bench"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTITOP", "-Wno-SPECIFYIGN", "--x-assign", "unique", "--x-initial", "unique", "-j", "4",
               "--Mdir", str(out / "obj"), "-o", "bench"]
    command += [f"-I{folder}" for folder in sorted({str(path.parent) for path in bench_files + block})]
    command += [f"-I{ROOT / name}" for name in design.get("inc", []) + bench.get("inc", [])]
    command += [f"-D{name}={value}" for name, value in bench.get("defines", {}).items()]
    command += [str(path) for path in sources]
    for path in libraries:
        command += ["-v", str(path)]
    status = run(command, out / "build.log", arguments.build_limit, ROOT)
    if status != 0 or not program.is_file():
        reason = f"did not finish in {arguments.build_limit} s" if status is None else f"ended with status {status}"
        fail(f"verilator {reason} (log in {out / 'build.log'})")

    # SIMULATE
    status = run([str(program), "+verilator+seed+1", *plusargs], out / "run.log", arguments.run_limit, ROOT)
    log = (out / "run.log").read_text()
    if status is None:
        fail(f"the {' '.join(plusargs)} run did not finish in {arguments.run_limit} s (log in {out / 'run.log'})")
    if status != 0 or "BENCH FAIL" in log or "BENCH PASS" not in log:
        fail(f"the {' '.join(plusargs)} run did not pass (log in {out / 'run.log'})")
    marks = [(int(edge), float(time)) for edge, time in re.findall(r"^END_MARK (\d+) (\S+)$", log, re.M)]

    # CASE END MARKS
    # The case's end marks are the one run of marks in the simulation that keeps the case file's spacing in clock
    # edges.
    offsets = [line - case_ends[0] for line in case_ends]
    starts = [index for index in range(len(marks) - len(offsets) + 1)
              if all(marks[index + k][0] - marks[index][0] == offset for k, offset in enumerate(offsets))]
    if len(starts) != 1:
        fail(f"{len(starts)} runs of {len(marks)} simulated end marks match the {len(offsets)} of case {CASE}")
    played = marks[starts[0]:starts[0] + len(offsets)]

    # WINDOW
    # From the first end mark after the fragment's to the last, the stretch over which the bench measures
    # cycles_per_codeword.
    (first_edge, from_ns), (last_edge, to_ns) = played[1], played[-1]
    period = (to_ns - from_ns) / (last_edge - first_edge)
    per_codeword = (last_edge - first_edge) / (len(played) - 2)
    figure = re.search(r"^FIGURE cycles_per_codeword (\S+)$", log, re.M)
    if figure is None or abs(float(figure.group(1)) - per_codeword) > 0.005:
        fail(f"the window holds {per_codeword:.2f} cycles per codeword, the bench's figure is "
             f"{figure.group(1) if figure else 'missing'}")
    ending = re.search(r"^RUN_END (\d+) (\S+)$", log, re.M)
    if ending is None:
        fail(f"the probe did not report the end of the run (log in {out / 'run.log'})")
    print(f"power_window: {'netlist' if arguments.netlist else 'RTL'} run {' '.join(plusargs)}, {len(marks)} end marks, "
          f"case {CASE} from edge {played[0][0]}, run ended after {ending.group(1)} edges at {ending.group(2)} ns")
    print(f"power_window: window edges {first_edge} to {last_edge}, {last_edge - first_edge} cycles of "
          f"{period:.4f} ns, {len(played) - 2} codewords, {per_codeword:.2f} cycles per codeword")
    print(f"[power]\nworkload = \"{run_name}\"\nfrom_ns = {from_ns:.3f}\nto_ns = {to_ns:.3f}")

    # CONFIGURATIONS
    mismatches = 0
    for config in arguments.check:
        if not Path(config).is_file():
            fail(f"no {config}")
        power = tomllib.loads(Path(config).read_text()).get("power", {})
        found = (power.get("workload"), power.get("from_ns"), power.get("to_ns"))
        if found != (run_name, round(from_ns, 3), round(to_ns, 3)):
            print(f"power_window: {config}: run {found[0]} from {found[1]} to {found[2]} ns, derived {run_name} from "
                  f"{from_ns:.3f} to {to_ns:.3f} ns")
            mismatches += 1
        else:
            print(f"power_window: {config}: window as derived")
    if mismatches:
        fail(f"{mismatches} of {len(arguments.check)} configurations hold another window")


main()
