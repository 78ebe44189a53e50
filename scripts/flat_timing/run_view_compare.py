#!/usr/bin/env python3
"""Slack flat against the hand-off Liberty views, at every tile pin and at every port of the top.

For each pin of each tile copy, the top's driver, loads and ports on its net are the points; they
are read with the tiles as netlists with their SPEF (flat) and on the tile's Liberty view of the
corner, as the top's sign-off reads them. Each port of the top is a point as well; it is read flat
and on the top's own Liberty view, instanced alone in a harness with the same ports and the top's
constraints. The check compares setup slack at SS and hold slack at FF point by point; a view that
reads more slack than flat timing is optimistic.
"""
import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

from run_flat_timing import HERE, ROOT, TILE, TOP, Failure, check_log, need_file, write_netlist

# The top's third ECO stage repairs hold at the registers fed by the tiles with 5 ps more
# uncertainty than elsewhere, to cover the views' error there; a view may read at most that much
# more slack than flat timing at any point.
OPTIMISM_LIMIT_PS = 5.0
# points with less flat slack than this are reported apart
NEAR_PS = 20.0
CORNERS = {"slow": ("SS", "setup"), "fast": ("FF", "hold")}
# which reading holds the view side of each level
VIEW_MODES = {"tile": "view", "top": "top_view"}
REASONS = {"tile_to_tile", "unconnected", "unloaded"}
HARNESS = f"{TOP}_harness"


class Session:
    def __init__(self, mode, corner, part, parts, out):
        self.mode = mode
        self.corner = corner
        self.part = part
        self.parts = parts
        self.name = f"{mode}_{corner}_{part}"
        self.result = out / f"{self.name}.txt"
        self.log = out / f"sta_{self.name}.log"
        self.process = None
        self.handle = None
        self.started = None
        self.wall = None
        self.peak_kb = None
        self.status = None
        self.error = None


def write_harness(top_netlist, path):
    """A module with the top's ports that holds the top's view as its only instance."""
    text = top_netlist.read_text()
    match = re.search(rf"^module {TOP} \((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise Failure(f"no module {TOP} in {top_netlist}")
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", match.group(2), re.M)
    if not declarations:
        raise Failure(f"module {TOP} in {top_netlist} declares no ports")
    lines = [f"module {HARNESS} ({', '.join(name for _, _, name in declarations)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width or ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in declarations)
    lines += [f"  {TOP} u_view (\n    {connections}\n  );", "endmodule", ""]
    path.write_text("\n".join(lines))


def read_reading(path):
    """One session's result: its part, point count, reference and the points it read."""
    if not path.is_file():
        raise Failure(f"sta wrote no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "complete 1":
        raise Failure(f"{path} is incomplete")
    reading = {"points": {}, "others": {}}
    for number, line in enumerate(lines[:-1], 1):
        parts = line.split()
        if len(parts) == 3 and parts[0] == "part":
            try:
                reading["part"] = (int(parts[1]), int(parts[2]))
            except ValueError:
                raise Failure(f"{path} line {number} is not a part and a count: {line!r}")
            continue
        if len(parts) == 2 and parts[0] in ("points_total", "points_checked", "view_scan_inputs_cut"):
            try:
                reading[parts[0]] = int(parts[1])
            except ValueError:
                raise Failure(f"{path} line {number}: {parts[1]!r} is not a count")
            continue
        if len(parts) == 2 and parts[0] in ("reference", "reference_mean"):
            reading[parts[0]] = parts[1]
            continue
        if len(parts) != 5 or parts[0] not in VIEW_MODES or parts[1] not in ("input", "output"):
            raise Failure(f"{path} line {number} is not a level, a direction, a pin, a point and a slack: {line!r}")
        level, direction, pin, point, value = parts
        if point == "-":
            if value not in REASONS:
                raise Failure(f"{path} line {number}: unknown reason {value!r}")
            reading["others"][(level, pin)] = (direction, value)
            continue
        if value != "untimed":
            try:
                value = float(value)
            except ValueError:
                raise Failure(f"{path} line {number}: {value!r} is not a number")
        if (level, pin, point) in reading["points"]:
            raise Failure(f"{path} line {number}: {pin} {point} appears twice")
        reading["points"][(level, pin, point)] = (direction, value)
    for key in ("part", "points_total", "points_checked", "reference", "reference_mean"):
        if key not in reading:
            raise Failure(f"{path} names no {key}")
    return reading


def merge(paths):
    """The parts of one reading, which must share out every point exactly once."""
    readings = [read_reading(path) for path in paths]
    merged = {"points": {}, "others": {}}
    totals = {reading["points_total"] for reading in readings}
    if len(totals) != 1:
        raise Failure(f"the parts of {paths[0].name} count different point totals {sorted(totals)}")
    parts = sorted(reading["part"] for reading in readings)
    if parts != [(index, len(paths)) for index in range(len(paths))]:
        raise Failure(f"the parts of {paths[0].name} are {parts}, not 0 to {len(paths) - 1} of {len(paths)}")
    for reading in readings:
        for key, value in reading["points"].items():
            if key in merged["points"]:
                raise Failure(f"{key[1]} {key[2]} is read in two parts")
            merged["points"][key] = value
        merged["others"].update(reading["others"])
        merged["points_checked"] = merged.get("points_checked", 0) + reading["points_checked"]
        for key in ("reference", "reference_mean", "view_scan_inputs_cut"):
            if key in reading:
                merged.setdefault(key, reading[key])
    if len(merged["points"]) != totals.pop():
        raise Failure(f"the parts of {paths[0].name} hold {len(merged['points'])} of {readings[0]['points_total']} points")
    return merged


def group_of(pin):
    return re.sub(r"^u_tile_\d+/|\[\d+\]$", "", pin)


def figures(rows):
    differences = [row[0] for row in rows]
    return {"points": len(rows), "difference_max": max(differences), "difference_min": min(differences),
            "worst_flat": min(row[2] for row in rows), "worst_view": min(row[3] for row in rows)}


def compare(corner, level, flat, view, report, groups, table):
    code, check = CORNERS[corner]
    prefix = f"{check}_{code}_{level}"
    misses = 0
    flat_points = {key: value for key, value in flat["points"].items() if key[0] == level}
    view_points = {key: value for key, value in view["points"].items() if key[0] == level}
    flat_others = {key: value for key, value in flat["others"].items() if key[0] == level}
    view_others = {key: value for key, value in view["others"].items() if key[0] == level}
    if flat_others != view_others:
        print(f"FAIL {prefix} pins without a top point differ between flat and view")
        misses += 1
    only = sorted(set(flat_points) ^ set(view_points))
    if only:
        print(f"FAIL {prefix} {len(only)} points in one reading only, first {' '.join(only[0][1:])}")
        misses += 1
    rows = []
    flat_only = []
    view_only = []
    untimed = []
    for key in sorted(set(flat_points) & set(view_points)):
        (direction, a), (view_direction, b) = flat_points[key], view_points[key]
        if direction != view_direction:
            print(f"FAIL {prefix} {key[1]} is an {direction} flat and an {view_direction} on the view")
            misses += 1
        elif a == "untimed" and b == "untimed":
            untimed.append(key)
        elif b == "untimed":
            flat_only.append(key)
        elif a == "untimed":
            view_only.append(key)
        else:
            rows.append((b - a, key, a, b, direction))
    for keys, side in ((flat_only, "flat and not on the view"), (view_only, "on the view and not flat")):
        if keys:
            print(f"FAIL {prefix} {len(keys)} points timed {side}, first {' '.join(keys[0][1:])}")
            misses += 1
    report.append(f"{prefix}_points_checked_view {view['points_checked']}")
    report.append(f"{prefix}_view_scan_inputs_cut {view.get('view_scan_inputs_cut', 0)}")
    report.append(f"{prefix}_reference_flat {flat['reference']}")
    report.append(f"{prefix}_reference_view {view['reference']}")
    report.append(f"{prefix}_flat_only_points {len(flat_only)}")
    report.append(f"{prefix}_view_only_points {len(view_only)}")
    report.append(f"{prefix}_untimed_points {len(untimed)}")
    for reason in sorted(REASONS) if level == "tile" else []:
        report.append(f"{prefix}_{reason}_pins {sum(1 for _, value in flat_others.values() if value == reason)}")
    if untimed:
        names = sorted({group_of(key[1]) for key in untimed})
        print(f"{check} at {code}, {level}: {len(untimed)} points untimed in both readings, at {' '.join(names)}")
    if not rows:
        print(f"FAIL {prefix} no point is timed in both readings")
        return misses + 1

    # by direction, then by group of pins
    rows.sort()
    for difference, key, a, b, direction in rows:
        table.append(f"{code}\t{check}\t{level}\t{direction}\t{key[1]}\t{key[2]}\t{a:.2f}\t{b:.2f}\t{difference:.2f}")
    print(f"{check} at {code}, {level}: {len(rows)} points on {len({row[1][1] for row in rows})} pins")
    for direction in ("input", "output"):
        selected = [row for row in rows if row[4] == direction]
        if not selected:
            continue
        found = figures(selected)
        for name, value in found.items():
            report.append(f"{prefix}_{direction}_{name}{'' if name == 'points' else '_ps'} "
                          f"{value if name == 'points' else format(value, '.2f')}")
        print(f"  {direction}s: {found['points']} points, view minus flat from {found['difference_min']:+.2f} to "
              f"{found['difference_max']:+.2f} ps, worst flat {found['worst_flat']:.2f}, view {found['worst_view']:.2f}")
    by_group = {}
    for row in rows:
        by_group.setdefault((row[4], group_of(row[1][1])), []).append(row)
    for (direction, name), selected in sorted(by_group.items()):
        found = figures(selected)
        groups.append(f"{code}\t{check}\t{level}\t{direction}\t{name}\t{found['points']}\t"
                      f"{found['difference_max']:.2f}\t{found['difference_min']:.2f}\t{found['worst_flat']:.2f}\t"
                      f"{found['worst_view']:.2f}")

    optimism = rows[-1][0]
    near = [row[0] for row in rows if row[2] < NEAR_PS]
    report.append(f"{prefix}_points {len(rows)}")
    report.append(f"{prefix}_view_optimism_max_ps {optimism:.2f}")
    report.append(f"{prefix}_view_pessimism_max_ps {-rows[0][0]:.2f}")
    report.append(f"{prefix}_points_under_{NEAR_PS:g}ps {len(near)}")
    report.append(f"{prefix}_view_optimism_under_{NEAR_PS:g}ps_ps {max(near):.2f}" if near else
                  f"{prefix}_view_optimism_under_{NEAR_PS:g}ps_ps none")
    if near:
        print(f"  {len(near)} points within {NEAR_PS:g} ps of a miss flat, view minus flat at most {max(near):+.2f} ps")
    print("  most optimistic on the view (view - flat, flat, view, pin, point):")
    for difference, key, a, b, _ in reversed(rows[-5:]):
        print(f"    {difference:+7.2f} {a:9.2f} {b:9.2f}  {key[1]}  {key[2]}")
    print("  most pessimistic on the view:")
    for difference, key, a, b, _ in rows[:5]:
        print(f"    {difference:+7.2f} {a:9.2f} {b:9.2f}  {key[1]}  {key[2]}")
    passed = optimism <= OPTIMISM_LIMIT_PS
    print(f"{'PASS' if passed else 'FAIL'} {prefix}_view_optimism {optimism:.2f} ps (limit <= {OPTIMISM_LIMIT_PS:g})")
    return misses + (not passed)


def plan(options, out):
    sessions = []
    for corner in CORNERS:
        for part in range(options.parts):
            sessions.append(Session("flat", corner, part, options.parts, out))
    for corner in CORNERS:
        sessions.append(Session("view", corner, 0, 1, out))
        sessions.append(Session("top_view", corner, 0, 1, out))
    return sessions


def start(session, environment, options):
    code = CORNERS[session.corner][0]
    environment = dict(environment, VC_MODE=session.mode, VC_CORNER=session.corner, VC_PART=str(session.part),
                       VC_PARTS=str(session.parts), VC_RESULT=str(session.result),
                       VC_CHECK_EVERY=str(options.check_every),
                       VC_TILE_LIB=str(ROOT / options.tile_views / f"{TILE}_{code}.lib"),
                       VC_TOP_LIB=str(ROOT / options.top_views / f"{TOP}_{code}.lib"),
                       VC_TOP_VIEW_SDC=str(session.result.parent / f"top_view_{session.corner}.sdc"))
    session.handle = session.log.open("w")
    session.process = subprocess.Popen(["sta", "-no_init", "-no_splash", "-threads", str(options.threads), "-exit",
                                        str(HERE / "view_compare.tcl")], cwd=ROOT, stdout=session.handle,
                                       stderr=subprocess.STDOUT, text=True, env=environment, start_new_session=True)
    session.started = time.monotonic()
    print(f"view_compare: {session.name} started", flush=True)


def run_sessions(sessions, environment, options):
    """Flat sessions at most options.flat_sessions at a time, the small view sessions beside them.
    The top's view needs the constraints that the first flat part of its corner writes."""
    pending = list(sessions)
    running = []
    while pending or running:
        for session in list(pending):
            flat_running = sum(1 for other in running if other.mode == "flat")
            if session.mode == "flat" and flat_running >= options.flat_sessions:
                continue
            if session.mode == "top_view":
                first = next(other for other in sessions if other.mode == "flat" and other.corner == session.corner
                             and other.part == 0)
                if first.status is None:
                    continue
                if first.status != 0:
                    session.error = f"not run, {first.name} failed"
                    pending.remove(session)
                    continue
            start(session, environment, options)
            pending.remove(session)
            running.append(session)
        time.sleep(5)
        for session in list(running):
            pid, status, usage = os.wait4(session.process.pid, os.WNOHANG)
            elapsed = time.monotonic() - session.started
            if pid == 0 and elapsed > options.timeout:
                os.killpg(session.process.pid, signal.SIGKILL)
                pid, status, usage = os.wait4(session.process.pid, 0)
                session.error = f"timed out after {options.timeout:g} s"
            if pid == 0:
                continue
            session.process.returncode = os.waitstatus_to_exitcode(status)
            session.status = session.process.returncode
            session.wall = elapsed
            session.peak_kb = usage.ru_maxrss
            session.handle.close()
            running.remove(session)
            if session.status and session.error is None:
                session.error = f"stopped with status {session.status}"
            print(f"view_compare: {session.name} {session.error or 'done'}, {elapsed:.0f} s, "
                  f"{session.peak_kb / 1048576:.1f} GB peak", flush=True)


def read(options, out):
    """All sessions; returns the count of failed sessions and log misses."""
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    tile_netlist = out / f"{TILE}.v"
    top_netlist = out / f"{TOP}.v"
    write_netlist(ROOT / options.tile_odb, tile_netlist, out / "netlist_tile.log", options.timeout)
    write_netlist(ROOT / options.top_odb, top_netlist, out / "netlist_top.log", options.timeout)
    harness = out / f"{HARNESS}.v"
    write_harness(top_netlist, harness)
    environment = dict(os.environ, VC_TOP_NETLIST=str(top_netlist), VC_TILE_NETLIST=str(tile_netlist),
                       VC_TOP_SPEF=str(ROOT / options.top_spef), VC_TILE_SPEF=str(ROOT / options.tile_spef),
                       VC_SDC=str(ROOT / options.sdc), VC_HARNESS=str(harness))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("KIT_DIR", environment["FLOW_HOME"] + "/platforms/asap7")
    environment.setdefault("LIBERTY_DIR", "build/kit/liberty")
    sessions = plan(options, out)
    try:
        run_sessions(sessions, environment, options)
    finally:
        for session in sessions:
            if session.process and session.process.returncode is None:
                os.killpg(session.process.pid, signal.SIGKILL)
                session.process.wait()
            if session.handle:
                session.handle.close()
    misses = 0
    lines = []
    for session in sessions:
        if session.error and session.log.is_file():
            tail = "\n".join(session.log.read_text().splitlines()[-10:])
            print(f"FAIL session {session.name} {session.error}, log {session.log}\n{tail}")
            misses += 1
        elif session.error:
            print(f"FAIL session {session.name} {session.error}")
            misses += 1
        if session.log.is_file():
            misses += check_log(session.log.read_text())
        if session.wall is not None:
            lines.append(f"{session.name}\t{session.wall:.0f}\t{session.peak_kb / 1048576:.2f}\t"
                         f"{session.status if session.error is None else session.error}")
    (out / "sessions.tsv").write_text("session\twall_s\tpeak_gb\tstatus\n" + "\n".join(lines) + "\n")
    return misses


def main():
    parser = argparse.ArgumentParser(description="flat timing against the tile's and the top's Liberty views")
    parser.add_argument("--top-odb", type=Path, default=Path(f"build/{TOP}/6_final.odb"))
    parser.add_argument("--top-spef", type=Path, default=Path(f"build/{TOP}/6_final.spef"))
    parser.add_argument("--top-views", type=Path, default=Path(f"build/{TOP}/views"))
    parser.add_argument("--tile-odb", type=Path, default=Path(f"build/{TILE}/6_final.odb"))
    parser.add_argument("--tile-spef", type=Path, default=Path(f"build/{TILE}/6_final.spef"))
    parser.add_argument("--tile-views", type=Path, default=Path(f"build/{TILE}/views"))
    parser.add_argument("--sdc", type=Path, default=Path(f"constraints/{TOP}.sdc"))
    parser.add_argument("--out", type=Path, default=Path("build/view_compare"))
    parser.add_argument("--parts", type=int, default=3, help="flat sessions that share each corner's points")
    parser.add_argument("--flat-sessions", type=int, default=3, help="flat sessions that run at once")
    parser.add_argument("--threads", type=int, default=4, help="threads of each sta session")
    parser.add_argument("--check-every", type=int, default=50,
                        help="search every so many points also without the fanout's endpoints")
    parser.add_argument("--compare-only", action="store_true",
                        help="compare the readings already in --out without running sta")
    parser.add_argument("--timeout", type=float, default=3600, help="seconds for each tool run")
    options = parser.parse_args()
    out = options.out if options.out.is_absolute() else ROOT / options.out

    misses = 0
    report = []
    groups = []
    table = []
    try:
        if not options.compare_only:
            for tool in ("openroad", "sta"):
                if shutil.which(tool) is None:
                    raise Failure(f"no {tool} on the path")
            inputs = [(options.top_odb, "top database"), (options.top_spef, "top SPEF"),
                      (options.tile_odb, "tile database"), (options.tile_spef, "tile SPEF"),
                      (options.sdc, "SDC"), (HERE / "view_compare.tcl", "script"),
                      (HERE / "common.tcl", "script"), (HERE / "write_netlist.tcl", "script")]
            for code, _ in CORNERS.values():
                inputs += [(options.tile_views / f"{TILE}_{code}.lib", f"tile {code} view"),
                           (options.top_views / f"{TOP}_{code}.lib", f"top {code} view")]
            missing = []
            for path, what in inputs:
                try:
                    need_file(ROOT / path, what)
                except Failure as failure:
                    missing.append(str(failure))
            if missing:
                raise Failure("\n     ".join(missing))
            misses += read(options, out)
        for line in (out / "sessions.tsv").read_text().splitlines()[1:] if (out / "sessions.tsv").is_file() else []:
            name, wall, peak, _ = line.split("\t")
            report.append(f"session_{name}_wall_s {wall}")
            report.append(f"session_{name}_peak_gb {peak}")
        for corner in CORNERS:
            flat_paths = sorted(out.glob(f"flat_{corner}_*.txt"))
            if not flat_paths:
                raise Failure(f"no flat reading of the {corner} corner in {out}")
            flat = merge(flat_paths)
            report.append(f"{CORNERS[corner][1]}_{CORNERS[corner][0]}_points_checked_flat {flat['points_checked']}")
            for level, mode in VIEW_MODES.items():
                try:
                    view = merge([out / f"{mode}_{corner}_0.txt"])
                    misses += compare(corner, level, flat, view, report, groups, table)
                except Failure as failure:
                    print(f"FAIL {failure}")
                    misses += 1
    except Failure as failure:
        print(f"FAIL {failure}")
        misses += 1

    verdict = "FAIL" if misses else "PASS"
    report.append(f"view_compare {verdict}")
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").write_text("\n".join(report) + "\n")
    (out / "groups.tsv").write_text("corner\tcheck\tlevel\tdirection\tgroup\tpoints\tdifference_max_ps\tdifference_min_ps\t"
                                    "worst_flat_ps\tworst_view_ps\n" + "\n".join(groups) + "\n")
    (out / "points.tsv").write_text("corner\tcheck\tlevel\tdirection\tpin\tpoint\tflat_ps\tview_ps\tdifference_ps\n" +
                                    "\n".join(table) + "\n")
    print(f"view_compare: {verdict}{f' ({misses})' if misses else ''}, report {out / 'report.txt'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
