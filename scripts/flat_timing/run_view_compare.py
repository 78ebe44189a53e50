#!/usr/bin/env python3
"""Slack at the top's side of every tile pin, flat against the tile's Liberty view.

For each pin of each tile copy, the top's driver, loads and ports on its net are the points.
Every path through the tile pin passes one of them, and they have the same names whether the
tiles are read as netlists with their SPEF (flat) or as the tile's Liberty view of the corner,
as the top's sign-off reads them. The check compares setup slack at SS and hold slack at FF
point by point; a view that reads more slack than flat timing is optimistic.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from run_flat_timing import HERE, ROOT, TILE, TOP, Failure, check_log, need_file, write_netlist

# The top's third ECO stage repairs hold at the registers fed by the tiles with 5 ps more
# uncertainty than elsewhere, to cover the views' error there; a view may read at most that much
# more slack than flat timing at any point.
OPTIMISM_LIMIT_PS = 5.0
# points with less flat slack than this are reported apart
NEAR_PS = 20.0
CORNERS = {"slow": ("SS", "setup"), "fast": ("FF", "hold")}
REASONS = {"tile_to_tile", "unconnected"}


def read_points(path):
    if not path.is_file():
        raise Failure(f"sta wrote no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "complete 1":
        raise Failure(f"{path} is incomplete")
    reference = None
    mean = None
    points = {}
    others = {}
    for number, line in enumerate(lines[:-1], 1):
        parts = line.split()
        if len(parts) == 2 and parts[0] == "reference":
            reference = parts[1]
            continue
        if len(parts) == 2 and parts[0] == "reference_mean":
            try:
                mean = float(parts[1])
            except ValueError:
                raise Failure(f"{path} line {number}: {parts[1]!r} is not a number")
            continue
        if len(parts) != 3:
            raise Failure(f"{path} line {number} is not a pin, a point and a slack: {line!r}")
        pin, point, value = parts
        if point == "-":
            if value not in REASONS:
                raise Failure(f"{path} line {number}: unknown reason {value!r}")
            others[pin] = value
            continue
        if value != "untimed":
            try:
                value = float(value)
            except ValueError:
                raise Failure(f"{path} line {number}: {value!r} is not a number")
        if (pin, point) in points:
            raise Failure(f"{path} line {number}: {pin} {point} appears twice")
        points[(pin, point)] = value
    if reference is None or mean is None:
        raise Failure(f"{path} names no port reference or mean arrival")
    if not points:
        raise Failure(f"{path} holds no point")
    return (reference, mean), points, others


def compare(corner, flat, view, report):
    code, check = CORNERS[corner]
    flat_reference, flat_points, flat_others = flat
    view_reference, view_points, view_others = view
    misses = 0
    # The tile's clock pin loads the top's tree differently in the two readings, so the register
    # nearest the mean arrival, to which the port delays refer, may differ; the means are reported.
    report.append(f"{check}_{code}_reference_flat {flat_reference[0]}")
    report.append(f"{check}_{code}_reference_view {view_reference[0]}")
    report.append(f"{check}_{code}_mean_arrival_flat_ps {flat_reference[1]:.2f}")
    report.append(f"{check}_{code}_mean_arrival_view_ps {view_reference[1]:.2f}")
    print(f"{check} at {code}: mean clock arrival of the top's registers {flat_reference[1]:.2f} ps flat, "
          f"{view_reference[1]:.2f} on the view")
    if flat_others != view_others:
        print(f"FAIL {check}_{code} pins without a top point differ between flat and view")
        misses += 1
    only = sorted(set(flat_points) ^ set(view_points))
    if only:
        print(f"FAIL {check}_{code} {len(only)} points in one reading only, first {only[0]}")
        misses += 1
    rows = []
    flat_only = []
    view_only = []
    untimed = 0
    for key in sorted(set(flat_points) & set(view_points)):
        a, b = flat_points[key], view_points[key]
        if a == "untimed" and b == "untimed":
            untimed += 1
        elif b == "untimed":
            flat_only.append(key)
        elif a == "untimed":
            view_only.append(key)
        else:
            rows.append((b - a, key, a, b))
    # a path that the view leaves untimed is a miss it can hide; one that only the view times
    # (such as a scan input that functional mode cuts) is reported
    if flat_only:
        print(f"FAIL {check}_{code} {len(flat_only)} points timed flat and not on the view, first {flat_only[0]}")
        misses += 1
    report.append(f"{check}_{code}_view_only_points {len(view_only)}")
    if view_only:
        ports = sorted({re.sub(r"^u_tile_\d+/|\[\d+\]$", "", key[0]) for key in view_only})
        print(f"{check} at {code}: {len(view_only)} points timed on the view only, at tile pins {' '.join(ports)}")
    if not rows:
        raise Failure(f"no timed point at {code}")
    rows.sort()
    optimism = rows[-1][0]
    pessimism = rows[0][0]
    pins = {key[0] for _, key, _, _ in rows}
    # the worst slack a tile pin sees, flat and on the view
    flat_worst = min(a for _, _, a, _ in rows)
    view_worst = min(b for _, _, _, b in rows)
    report.append(f"{check}_{code}_points {len(rows)}")
    report.append(f"{check}_{code}_tile_pins {len(pins)}")
    report.append(f"{check}_{code}_untimed_points {untimed}")
    report.append(f"{check}_{code}_tile_to_tile_pins {sum(1 for v in flat_others.values() if v == 'tile_to_tile')}")
    report.append(f"{check}_{code}_view_optimism_max_ps {optimism:.2f}")
    report.append(f"{check}_{code}_view_pessimism_max_ps {-pessimism:.2f}")
    report.append(f"{check}_{code}_worst_flat_ps {flat_worst:.2f}")
    report.append(f"{check}_{code}_worst_view_ps {view_worst:.2f}")
    # the same over the points that flat timing finds within 20 ps of a miss
    near = [d for d, _, a, _ in rows if a < NEAR_PS]
    report.append(f"{check}_{code}_points_under_{NEAR_PS:g}ps {len(near)}")
    report.append(f"{check}_{code}_view_optimism_under_{NEAR_PS:g}ps_ps {max(near):.2f}" if near else
                  f"{check}_{code}_view_optimism_under_{NEAR_PS:g}ps_ps none")
    within = sum(1 for d, _, _, _ in rows if abs(d) <= 1.0)
    report.append(f"{check}_{code}_points_within_1ps {within}")
    print(f"{check} at {code}: {len(rows)} points on {len(pins)} tile pins, view minus flat from "
          f"{pessimism:+.2f} to {optimism:+.2f} ps, {within} within 1 ps; worst flat {flat_worst:.2f}, "
          f"view {view_worst:.2f}")
    if near:
        print(f"  {len(near)} points within {NEAR_PS:g} ps of a miss flat, view minus flat at most {max(near):+.2f} ps")
    print("  most optimistic on the view (view - flat, flat, view, tile pin, point):")
    for difference, key, a, b in reversed(rows[-5:]):
        print(f"    {difference:+7.2f} {a:9.2f} {b:9.2f}  {key[0]}  {key[1]}")
    print("  most pessimistic on the view:")
    for difference, key, a, b in rows[:5]:
        print(f"    {difference:+7.2f} {a:9.2f} {b:9.2f}  {key[0]}  {key[1]}")
    passed = optimism <= OPTIMISM_LIMIT_PS
    print(f"{'PASS' if passed else 'FAIL'} {check}_{code}_view_optimism {optimism:.2f} ps (limit <= {OPTIMISM_LIMIT_PS:g})")
    return misses + (not passed)


def read(options, out):
    """Four sta readings side by side, one thread each; returns the count of log misses."""
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    tile_netlist = out / f"{TILE}.v"
    top_netlist = out / f"{TOP}.v"
    write_netlist(ROOT / options.tile_odb, tile_netlist, out / "netlist_tile.log", options.timeout)
    write_netlist(ROOT / options.top_odb, top_netlist, out / "netlist_top.log", options.timeout)
    environment = dict(os.environ, VC_TOP_NETLIST=str(top_netlist), VC_TILE_NETLIST=str(tile_netlist),
                       VC_TOP_SPEF=str(ROOT / options.top_spef), VC_TILE_SPEF=str(ROOT / options.tile_spef),
                       VC_SDC=str(ROOT / options.sdc))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("KIT_DIR", environment["FLOW_HOME"] + "/platforms/asap7")
    environment.setdefault("LIBERTY_DIR", "build/kit/liberty")
    jobs = []
    for corner, (code, _) in CORNERS.items():
        for mode in ("flat", "view"):
            job_environment = dict(environment, VC_MODE=mode, VC_CORNER=corner,
                                   VC_TILE_LIB=str(ROOT / options.tile_views / f"{TILE}_{code}.lib"),
                                   VC_RESULT=str(out / f"{mode}_{corner}.txt"))
            log = out / f"sta_{mode}_{corner}.log"
            handle = log.open("w")
            process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                        str(HERE / "view_compare.tcl")], cwd=ROOT, stdout=handle,
                                       stderr=subprocess.STDOUT, text=True, env=job_environment)
            jobs.append((process, handle, log))
    misses = 0
    try:
        for process, handle, log in jobs:
            try:
                status = process.wait(timeout=options.timeout)
            except subprocess.TimeoutExpired:
                raise Failure(f"sta timed out after {options.timeout} s, log {log}")
            if status:
                tail = "\n".join(log.read_text().splitlines()[-15:])
                raise Failure(f"sta stopped with status {status}, log {log}\n{tail}")
            misses += check_log(log.read_text())
    finally:
        for process, handle, _ in jobs:
            if process.poll() is None:
                process.kill()
            handle.close()
    return misses


def main():
    parser = argparse.ArgumentParser(description="tile pins: flat timing against the tile's Liberty view")
    parser.add_argument("--top-odb", type=Path, default=Path(f"build/{TOP}/6_final.odb"))
    parser.add_argument("--top-spef", type=Path, default=Path(f"build/{TOP}/6_final.spef"))
    parser.add_argument("--tile-odb", type=Path, default=Path(f"build/{TILE}/6_final.odb"))
    parser.add_argument("--tile-spef", type=Path, default=Path(f"build/{TILE}/6_final.spef"))
    parser.add_argument("--tile-views", type=Path, default=Path(f"build/{TILE}/views"))
    parser.add_argument("--sdc", type=Path, default=Path(f"constraints/{TOP}.sdc"))
    parser.add_argument("--out", type=Path, default=Path("build/view_compare"))
    parser.add_argument("--compare-only", action="store_true",
                        help="compare the readings already in --out without running sta")
    parser.add_argument("--timeout", type=float, default=5400, help="seconds for each tool run")
    options = parser.parse_args()
    out = options.out if options.out.is_absolute() else ROOT / options.out

    misses = 0
    report = []
    try:
        if not options.compare_only:
            for tool in ("openroad", "sta"):
                if shutil.which(tool) is None:
                    raise Failure(f"no {tool} on the path")
            inputs = [(options.top_odb, "top database"), (options.top_spef, "top SPEF"),
                      (options.tile_odb, "tile database"), (options.tile_spef, "tile SPEF"),
                      (options.sdc, "SDC"), (HERE / "view_compare.tcl", "script"),
                      (HERE / "common.tcl", "script")]
            inputs += [(options.tile_views / f"{TILE}_{code}.lib", f"tile {code} view")
                       for code, _ in CORNERS.values()]
            missing = []
            for path, what in inputs:
                try:
                    need_file(ROOT / path, what)
                except Failure as failure:
                    missing.append(str(failure))
            if missing:
                raise Failure("\n     ".join(missing))
            misses += read(options, out)
        for corner in CORNERS:
            flat = read_points(out / f"flat_{corner}.txt")
            view = read_points(out / f"view_{corner}.txt")
            misses += compare(corner, flat, view, report)
    except Failure as failure:
        print(f"FAIL {failure}")
        misses += 1

    verdict = "FAIL" if misses else "PASS"
    report.append(f"view_compare {verdict}")
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print(f"view_compare: {verdict}{f' ({misses})' if misses else ''}, report {out / 'report.txt'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
