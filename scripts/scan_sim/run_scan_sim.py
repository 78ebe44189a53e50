#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
TILE = "orinoco_tile"
TOP = "orinoco_spmv"

CHAIN_LIMIT = 1000
WALK_CYCLES = CHAIN_LIMIT + 100
RANDOM_CYCLES = 1100
SHIFT_CYCLES = WALK_CYCLES + RANDOM_CYCLES

# pins that carry the shift path, by master prefix
SHIFT_PINS = {"SDFH": ("CLK", "SE", "SI"), "ICG": ("CLK", "SE"), "BUF": ("A",), "INV": ("A",),
              TILE: ("clk", "scan_en", "scan_in")}

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?:,|$)", re.S)
PORT = re.compile(r"^ (input|output) (?:\[(\d+):0\] )?(\w+);$", re.M)


class Failure(Exception):
    pass


def run(command, log, seconds):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=seconds)
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {seconds} s\n")
        raise Failure(f"{Path(command[0]).name} timed out after {seconds} s, log {log}")
    log.write_text(result.stdout)
    return result


def need_file(path):
    if not Path(path).is_file():
        raise Failure(f"missing {path}")


# ports, and per instance its master and nets, as write_verilog prints them
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        match = re.match(r"module (\w+) \(", text)
        if not match:
            raise Failure(f"{path} does not start with a module")
        self.name = match.group(1)
        self.ports = {name: (direction, int(high) + 1 if high else 1)
                      for direction, high, name in PORT.findall(text)}
        self.instances = {}
        for master, name, body in INSTANCE.findall(text):
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                expression = expression.strip()
                if expression.startswith("{"):
                    pins[pin] = [net.strip() for net in expression.strip("{}").split(",")]
                elif expression:
                    pins[pin] = [expression]
            self.instances[name.strip()] = (master, pins)
        if not self.instances:
            raise Failure(f"{path} holds no instances")

    def width(self, port):
        if port not in self.ports:
            raise Failure(f"{self.name} has no port {port}")
        return self.ports[port][1]


# input and output pins of each module in a Verilog file
def module_pins(path):
    pins = {}
    text = Path(path).read_text()
    for name, header in re.findall(r"^module (\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins[name] = {direction: re.findall(rf"\b{direction}\s+(?:\[\d+:0\]\s*)?(\w+)", header)
                      for direction in ("input", "output")}
    return pins


def shift_pins(master):
    for prefix, pins in SHIFT_PINS.items():
        if master.startswith(prefix):
            return pins
    return ()


# Nets are followed back from the SI, SE and CLK pins of the scan flops, the
# CLK and SE pins of the clock gates and the checked scan outputs. Each must be
# an input port or be driven by a modelled cell.
def check_shift_path(netlist, models, scan_outputs):
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin in models.get(master, {}).get("output", []):
            for net in pins.get(pin, []):
                drivers[net] = (name, master)
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads[net].append(f"{master}/{pin}")

    pending = [f"scan_out[{number}]" for number in scan_outputs]
    for master, pins in netlist.instances.values():
        if master in models and master.startswith(("SDFH", "ICG", TILE)):
            for pin in shift_pins(master):
                pending += pins.get(pin, [])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        base = re.sub(r"\[\d+\]$", "", net)
        if base in netlist.ports and netlist.ports[base][0] == "input":
            continue
        if net not in drivers:
            raise Failure(f"{netlist.name}: net {net} on the shift path has no modelled driver "
                          f"(pins {' '.join(sorted(set(loads[net]))[:6])})")
        name, master = drivers[net]
        if not master.startswith("SDFH"):
            pins = netlist.instances[name][1]
            pending += [source for pin in shift_pins(master) for source in pins.get(pin, [])]
    return len(seen)


# Every other cell becomes an empty module with inputs only. That is safe in
# shift mode, because each SDFH takes SI and ignores D, a clock gate with SE
# high ignores ENA, and check_shift_path has shown that no such cell drives a
# chain, clock or scan_en net. An empty module drives nothing, so a path that
# was missed would show x at scan_out and fail the run.
def write_stubs(path, netlists, models):
    widths = defaultdict(dict)
    for netlist in netlists:
        for master, pins in netlist.instances.values():
            if master in models:
                continue
            ports = widths[master]
            for pin, nets in pins.items():
                ports[pin] = max(ports.get(pin, 1), len(nets))
    lines = []
    for master in sorted(widths):
        ports = ", ".join(f"input [{width - 1}:0] {pin}" if width > 1 else f"input {pin}"
                          for pin, width in sorted(widths[master].items()))
        lines.append(f"module {master} ({ports});\nendmodule\n")
    Path(path).write_text("\n".join(lines))
    return sorted(widths)


def read_chain_report(path):
    need_file(path)
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"chain (\d+) clock (\S+) flops (\d+) first \S+ last \S+$", line)
        if not match:
            raise Failure(f"{path}: cannot read '{line}'")
        chains[int(match.group(1))] = int(match.group(3))
    if not chains:
        raise Failure(f"{path} lists no chain")
    return chains


def write_netlist(block, stage, out, seconds):
    database = ROOT / "build" / block / f"{stage}.odb"
    need_file(database)
    netlist = out / f"{block}.v"
    netlist.unlink(missing_ok=True)
    log = out / f"{block}_write.log"
    result = run(["env", f"DB={database}", f"NETLIST={netlist}", "openroad", "-exit", "-no_init", "-threads", "4",
                  str(HERE / "write_netlist.tcl")], log, seconds)
    if result.returncode != 0 or not netlist.is_file():
        raise Failure(f"write_verilog of {database} failed, log {log}")
    return netlist


def simulate(level, options, models, paths):
    out = options.out / level
    out.mkdir(parents=True, exist_ok=True)

    # netlists and the expected chain lengths
    tile_report = ROOT / "build" / TILE / "reports" / "scan_chains.txt"
    tile = Netlist(paths[TILE])
    tile_width = tile.width("scan_in")
    tile_chains = read_chain_report(tile_report)
    if sorted(tile_chains) != list(range(tile_width)):
        raise Failure(f"{tile_report} lists chains {sorted(tile_chains)}, the tile has {tile_width}")
    if level == "tile":
        netlists = [tile]
        expected = tile_chains
    else:
        top = Netlist(paths[TOP])
        tiles = [name for name, (master, _) in top.instances.items() if master == TILE]
        own_first = len(tiles) * tile_width
        top_report = ROOT / "build" / TOP / "reports" / "scan_chains.txt"
        expected = read_chain_report(top_report)
        if sorted(expected) != list(range(own_first, top.width("scan_in"))):
            raise Failure(f"{top_report} lists chains {sorted(expected)}, the top's own are "
                          f"{own_first} to {top.width('scan_in') - 1}")
        netlists = [top]
        if options.with_tiles:
            netlists.append(tile)
            models = dict(models, **{TILE: {"input": [], "output": ["scan_out"]}})
            for number in range(own_first):
                expected[number] = tile_chains[number % tile_width]
        else:
            print(f"scan_sim: chains 0 to {own_first - 1} pass through {len(tiles)} empty tile modules "
                  f"and are not checked here")
    dut = netlists[0]
    if dut.name != (TILE if level == "tile" else TOP):
        raise Failure(f"{dut.name} is not the {level} netlist")
    width = dut.width("scan_in")
    if dut.width("scan_out") != width:
        raise Failure(f"{dut.name} has {width} scan inputs and {dut.width('scan_out')} scan outputs")

    # shift path and cell models
    for netlist in netlists:
        outputs = expected if netlist is dut else tile_chains
        nets = check_shift_path(netlist, models, outputs)
        print(f"scan_sim: {netlist.name} shift path of {nets} nets is driven by modelled cells only")
    stubs = write_stubs(out / "stubs.v", netlists, models)
    print(f"scan_sim: {len(stubs)} masters off the shift path are empty modules")

    # stimulus: a walking one, then pseudo-random bits, per chain
    streams = []
    for number in range(width):
        generator = random.Random(number)
        walk = [1] + [0] * (WALK_CYCLES - 1)
        streams.append(walk + [generator.getrandbits(1) for _ in range(RANDOM_CYCLES)])
    stimulus = out / "stimulus.txt"
    stimulus.write_text("".join("".join(str(streams[number][cycle]) for number in reversed(range(width))) + "\n"
                                for cycle in range(SHIFT_CYCLES)))

    # compile and run
    image = out / "scan_sim.vvp"
    image.unlink(missing_ok=True)
    defines = [f"-DSCAN_CHAINS={width}", f"-DSHIFT_CYCLES={SHIFT_CYCLES}"] + (["-DTOP_LEVEL"] if level == "top" else [])
    sources = [HERE / "cells.sv", out / "stubs.v"] + [paths[netlist.name] for netlist in netlists]
    sources.append(HERE / "scan_sim_tb.sv")
    log = out / "compile.log"
    result = run(["iverilog", "-g2012", "-s", "scan_sim_tb", "-o", str(image)] + defines + [str(path) for path in sources],
                 log, options.timeout)
    errors = [line for line in result.stdout.splitlines() if re.search(r": error:|syntax error|: sorry:", line)]
    if result.returncode != 0 or errors or not image.is_file():
        raise Failure(f"compile failed, exit {result.returncode}, log {log}: {' '.join(errors[:3])}")
    log = out / "run.log"
    result = run(["vvp", "-n", str(image), f"+stimulus={stimulus}"], log, options.timeout)
    if result.returncode != 0:
        raise Failure(f"vvp exit {result.returncode}, log {log}")

    # outputs per chain
    samples = []
    ended = False
    for line in result.stdout.splitlines():
        match = re.match(rf"out ([01xz]{{{width}}})$", line)
        if match:
            samples.append(match.group(1)[::-1])
        elif line == "scan_sim end":
            ended = True
        elif not re.match(r"\S+:\d+: \$finish called at", line):
            raise Failure(f"unexpected simulator line '{line}', log {log}")
    if not ended or len(samples) != SHIFT_CYCLES:
        raise Failure(f"{len(samples)} of {SHIFT_CYCLES} shift cycles were reported, log {log}")

    misses = 0
    measured = {}
    for number in sorted(expected):
        bits = [sample[number] for sample in samples]
        length = next((cycle for cycle, bit in enumerate(bits) if bit in "01"), None)
        if length is None:
            print(f"FAIL chain {number}: scan_out stays unknown for {SHIFT_CYCLES} cycles (flow {expected[number]})")
            misses += 1
            continue
        parity = length % 2
        wrong = [cycle for cycle in range(length, SHIFT_CYCLES)
                 if bits[cycle] != str(streams[number][cycle - length] ^ parity)]
        faults = []
        if wrong:
            faults.append(f"{len(wrong)} wrong bits from cycle {wrong[0]}")
        if length != expected[number]:
            faults.append(f"length differs from the flow's {expected[number]}")
        if length > CHAIN_LIMIT:
            faults.append(f"longer than {CHAIN_LIMIT}")
        verdict = "FAIL" if faults else "PASS"
        polarity = "inverting" if parity else "not inverting"
        print(f"{verdict} chain {number}: {length} flops (flow {expected[number]}), {polarity}, "
              f"{SHIFT_CYCLES - length} bits compared" + (", " + ", ".join(faults) if faults else ""))
        misses += bool(faults)
        measured[number] = length

    # every scan flop lies on a measured chain
    flops = sum(1 for netlist in netlists for master, _ in netlist.instances.values() if master.startswith("SDFH"))
    if level == "top" and options.with_tiles:
        flops += (len(tiles) - 1) * sum(1 for master, _ in tile.instances.values() if master.startswith("SDFH"))
    chained = sum(measured.values())
    print(f"{'PASS' if chained == flops else 'FAIL'} flops on the measured chains: {chained} of {flops}")
    misses += chained != flops
    return misses


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of the placed netlists")
    parser.add_argument("--level", choices=["tile", "top", "all"], default="all")
    parser.add_argument("--with-tiles", action="store_true",
                        help="simulate the top with the tile netlist in place of the empty tile modules")
    parser.add_argument("--stage", default="3_place", help="database of each level to write the netlist from")
    parser.add_argument("--tile-netlist", type=Path, help="use this tile netlist instead of writing one")
    parser.add_argument("--top-netlist", type=Path, help="use this top netlist instead of writing one")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "own" / "scan_sim")
    parser.add_argument("--timeout", type=float, default=600, help="seconds for each tool run")
    options = parser.parse_args()

    misses = 0
    try:
        for tool in ("openroad", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"no {tool} on the path")
        for path in ("cells.sv", "scan_sim_tb.sv", "write_netlist.tcl"):
            need_file(HERE / path)
        models = module_pins(HERE / "cells.sv")
        levels = ["tile", "top"] if options.level == "all" else [options.level]
        options.out.mkdir(parents=True, exist_ok=True)
        paths = {TILE: options.tile_netlist or write_netlist(TILE, options.stage, options.out, options.timeout)}
        if "top" in levels:
            paths[TOP] = options.top_netlist or write_netlist(TOP, options.stage, options.out, options.timeout)
        for path in paths.values():
            need_file(path)
        for level in levels:
            print(f"scan_sim: {level}")
            misses += simulate(level, options, models, paths)
    except Failure as failure:
        print(f"FAIL {failure}")
        misses += 1
    if misses:
        print(f"scan_sim: FAIL ({misses})")
        sys.exit(1)
    print("scan_sim: PASS")


if __name__ == "__main__":
    main()
