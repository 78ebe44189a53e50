#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import Counter
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
TILE = "orinoco_tile"
TOP = "orinoco_spmv"
TILE_COUNT = 8

INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = 100.0
# drivers that the two SPEF files leave without parasitics, over the whole flat design
UNANNOTATED_LIMIT = 0
# the classes of paths must hold the design's worst path to this margin
CLASS_GAP_LIMIT_PS = 0.1
# slack that the constraints may give a core port beyond the neighbours' clock, for rounding
EXCESS_LIMIT_PS = 0.1
# setup and hold of the 2,276 gather, pointer, claim and result ports
PORT_CHECKS_LEAST = 4552

# masters with no timing view, which link as empty boxes
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|SL|R)$")

CORNERS = {"slow": "ss", "fast": "ff"}
GROUPS = ["", "spine_"] + [f"u_tile_{index}_" for index in range(TILE_COUNT)]
PATH_CLASSES = ["tile", "top", "crossing"]
OUTPUTS = [f"{TILE}.v", f"{TOP}.v", "netlist_tile.log", "netlist_top.log", "report.txt"] + \
    [f"{prefix}{corner}{extension}" for corner in CORNERS
     for prefix, extension in (("", ".txt"), ("sta_", ".log"), ("unannotated_", ".txt"))]


class Failure(Exception):
    pass


def need_file(path, what):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise Failure(f"missing {what} {path}")


def run(command, log, seconds, environment=None):
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds, env=environment)
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {seconds} s\n")
        raise Failure(f"{Path(command[0]).name} timed out after {seconds} s, log {log}")
    log.write_text(result.stdout)
    if result.returncode:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise Failure(f"{Path(command[0]).name} stopped with status {result.returncode}, log {log}\n{tail}")
    return result.stdout


def write_netlist(database, netlist, log, seconds):
    environment = dict(os.environ, DB=str(database), NETLIST=str(netlist))
    run(["openroad", "-no_init", "-exit", "-threads", "4", str(HERE / "write_netlist.tcl")], log, seconds,
        environment)
    need_file(netlist, "netlist")


# ports of a module with their widths, and the tile instances of the top with their pins' widths
def module_ports(text, name):
    match = re.search(rf"^module {name} \((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise Failure(f"no module {name} in the netlist")
    ports = {}
    for direction, high, low, port in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);",
                                                 match.group(2), re.M):
        ports[port] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
    if not ports:
        raise Failure(f"module {name} declares no ports")
    return ports


def tile_instances(text):
    instances = {}
    for name, body in re.findall(rf"^\s*{TILE}\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", body, re.S):
            if not expression:
                continue
            pins[pin] = len(expression.strip("{}").split(",")) if expression.startswith("{") else 1
        instances[name] = pins
    return instances


def check_pins(tile_netlist, top_netlist):
    ports = module_ports(tile_netlist.read_text(), TILE)
    instances = tile_instances(top_netlist.read_text())
    expected = {f"u_tile_{index}" for index in range(TILE_COUNT)}
    if set(instances) != expected:
        raise Failure(f"the top holds tile instances {sorted(instances)}, not u_tile_0 to u_tile_{TILE_COUNT - 1}")
    misses = []
    for name, pins in sorted(instances.items()):
        for pin, width in sorted(pins.items()):
            if pin not in ports:
                misses.append(f"{name}/{pin} is no port of the tile netlist")
            elif ports[pin][1] != width:
                misses.append(f"{name}/{pin} has {width} bits, the tile port {ports[pin][1]}")
    unused = sorted(set(ports) - set().union(*instances.values()))
    for line in misses[:10]:
        print(f"  {line}")
    print(f"{'FAIL' if misses else 'PASS'} tile_pins {len(ports)} ports, {len(misses)} mismatched,"
          f" {len(unused)} unconnected in every copy{': ' + ' '.join(unused[:8]) if unused else ''}")
    return len(misses)


# what the sta log may hold besides the figures
def check_log(log):
    misses = 0
    for master in sorted(set(re.findall(r"module (\S+) not found", log))):
        if not PHYSICAL_ONLY.match(master):
            print(f"FAIL black_box {master} has no timing view")
            misses += 1
    messages = Counter(line for line in log.splitlines()
                       if re.match(r"(Error|Warning)\b", line) and not re.match(r"Warning (1212|198):", line))
    for line, count in sorted(messages.items()):
        print(f"FAIL sta_message {line}{f' ({count} times)' if count > 1 else ''}")
    return misses + len(messages)


def expected_keys(suffix):
    keys = [f"unannotated_drivers_{suffix}", f"unloaded_drivers_{suffix}", f"partially_unannotated_drivers_{suffix}",
            f"clock_sinks_{suffix}", f"sram_sinks_{suffix}", f"other_clock_sinks_{suffix}",
            f"no_arrival_sinks_{suffix}", f"port_reference_mean_{suffix}_ps", f"scan_inputs_cut_{suffix}",
            f"scan_enables_live_{suffix}"]
    check = "setup" if suffix == "ss" else "hold"
    for name in ["setup_wns", "hold_wns"] + [f"{check}_{kind}" for kind in PATH_CLASSES]:
        keys.append(f"{name}_{suffix}_ps")
    keys.append(f"{check}_class_gap_{suffix}_ps")
    keys += [f"neighbour_{direction}_{kind}_{suffix}_ps" for direction in ("input", "output") for kind in ("setup", "hold")]
    keys += [f"constraint_excess_{suffix}_ps", f"neighbour_port_checks_{suffix}"]
    for group in GROUPS:
        for figure in ["insertion_min", "insertion_mean", "insertion_max", "skew"]:
            keys.append(f"{group}{figure}_{suffix}_ps")
    return keys


def read_figures(path, suffix):
    if not path.is_file():
        raise Failure(f"sta wrote no {path}")
    figures = {}
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != 2:
            raise Failure(f"{path} line {number} is not a key and a value: {line!r}")
        key, value = parts
        values[key] = value
        if key.endswith(("_start", "_end", "_pin")):
            continue
        try:
            figures[key] = float(value)
        except ValueError:
            raise Failure(f"{path} line {number}: {value!r} is not a number")
    if figures.pop("complete", None) != 1:
        raise Failure(f"{path} is incomplete")
    missing = [key for key in expected_keys(suffix) if key not in figures]
    if missing:
        raise Failure(f"{path} lacks {' '.join(missing)}")
    return figures, values


def judge(figures):
    rules = [
        ("setup_wns_ss_ps", ">=", 0.0), ("hold_wns_ff_ps", ">=", 0.0),
        ("setup_wns_ff_ps", ">=", 0.0), ("hold_wns_ss_ps", ">=", 0.0),
        ("insertion_max_ss_ps", "<=", INSERTION_LIMIT_PS), ("skew_ss_ps", "<=", SKEW_LIMIT_PS),
        ("sram_sinks_ss", "==", 4), ("sram_sinks_ff", "==", 4),
    ]
    for suffix in CORNERS.values():
        rules += [(f"unannotated_drivers_{suffix}", "<=", UNANNOTATED_LIMIT),
                  (f"partially_unannotated_drivers_{suffix}", "<=", UNANNOTATED_LIMIT),
                  (f"no_arrival_sinks_{suffix}", "==", 0)]
    rules += [("setup_class_gap_ss_ps", "<=", CLASS_GAP_LIMIT_PS), ("hold_class_gap_ff_ps", "<=", CLASS_GAP_LIMIT_PS)]
    for suffix in CORNERS.values():
        rules += [(f"neighbour_{direction}_{kind}_{suffix}_ps", ">=", 0.0)
                  for direction in ("input", "output") for kind in ("setup", "hold")]
        rules += [(f"constraint_excess_{suffix}_ps", "<=", EXCESS_LIMIT_PS),
                  (f"neighbour_port_checks_{suffix}", ">=", PORT_CHECKS_LEAST)]
    misses = 0
    for key, relation, limit in rules:
        value = figures[key]
        passed = {">=": value >= limit, "<=": value <= limit, "==": value == limit}[relation]
        print(f"{'PASS' if passed else 'FAIL'} {key} {value:g} (limit {relation} {limit:g})")
        misses += not passed
    return misses


def main():
    parser = argparse.ArgumentParser(description="flat timing of the top with its eight tiles")
    parser.add_argument("--top-odb", type=Path, default=Path(f"build/{TOP}/6_final.odb"))
    parser.add_argument("--top-spef", type=Path, default=Path(f"build/{TOP}/6_final.spef"))
    parser.add_argument("--tile-odb", type=Path, default=Path(f"build/{TILE}/6_final.odb"))
    parser.add_argument("--tile-spef", type=Path, default=Path(f"build/{TILE}/6_final.spef"))
    parser.add_argument("--sdc", type=Path, default=Path(f"constraints/{TOP}.sdc"))
    parser.add_argument("--out", type=Path, default=Path("build/flat_timing"))
    parser.add_argument("--timeout", type=float, default=2400, help="seconds for each tool run")
    options = parser.parse_args()
    out = options.out if options.out.is_absolute() else ROOT / options.out

    misses = 0
    figures = {}
    values = {}
    try:
        for tool in ("openroad", "sta"):
            if shutil.which(tool) is None:
                raise Failure(f"no {tool} on the path")
        missing = []
        for path, what in [(options.top_odb, "top database"), (options.top_spef, "top SPEF"),
                           (options.tile_odb, "tile database"), (options.tile_spef, "tile SPEF"),
                           (options.sdc, "SDC"), (HERE / "flat_timing.tcl", "script"),
                           (HERE / "common.tcl", "script"),
                           (HERE / "write_netlist.tcl", "script")]:
            try:
                need_file(ROOT / path, what)
            except Failure as failure:
                missing.append(str(failure))
        if missing:
            raise Failure("\n     ".join(missing))
        out.mkdir(parents=True, exist_ok=True)
        for name in OUTPUTS:
            (out / name).unlink(missing_ok=True)

        tile_netlist = out / f"{TILE}.v"
        top_netlist = out / f"{TOP}.v"
        write_netlist(ROOT / options.tile_odb, tile_netlist, out / "netlist_tile.log", options.timeout)
        write_netlist(ROOT / options.top_odb, top_netlist, out / "netlist_top.log", options.timeout)
        misses += check_pins(tile_netlist, top_netlist)

        environment = dict(os.environ, FLAT_TOP_NETLIST=str(top_netlist), FLAT_TILE_NETLIST=str(tile_netlist),
                           FLAT_TOP_SPEF=str(ROOT / options.top_spef), FLAT_TILE_SPEF=str(ROOT / options.tile_spef),
                           FLAT_SDC=str(ROOT / options.sdc))
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        environment.setdefault("KIT_DIR", environment["FLOW_HOME"] + "/platforms/asap7")
        environment.setdefault("LIBERTY_DIR", "build/kit/liberty")
        for corner, suffix in CORNERS.items():
            environment.update(FLAT_CORNER=corner, FLAT_RESULT=str(out / f"{corner}.txt"),
                               FLAT_UNANNOTATED=str(out / f"unannotated_{corner}.txt"))
            print(f"flat_timing: {corner} corner")
            log = run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", str(HERE / "flat_timing.tcl")],
                      out / f"sta_{corner}.log", options.timeout, environment)
            misses += check_log(log)
            corner_figures, corner_values = read_figures(out / f"{corner}.txt", suffix)
            figures.update(corner_figures)
            values.update(corner_values)
        misses += judge(figures)
    except Failure as failure:
        print(f"FAIL {failure}")
        misses += 1

    verdict = "FAIL" if misses else "PASS"
    lines = [f"{key} {value}" for key, value in values.items() if key != "complete"]
    lines.append(f"flat_timing {verdict}")
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print(f"flat_timing: {verdict}{f' ({misses})' if misses else ''}, report {out / 'report.txt'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
