#!/usr/bin/env python3
"""Drop maps of one level at a multiple of the workload current, from the sign-off's ir files."""

import argparse
import csv
import math
import sys
from pathlib import Path

import numpy

RAILS = {"VDD": True, "VSS": False}
COLOURS = [
    (0.00, (0x30, 0x12, 0x3b)),
    (0.25, (0x28, 0x8b, 0xe8)),
    (0.50, (0x2e, 0xe3, 0x8b)),
    (0.75, (0xf0, 0xc5, 0x2b)),
    (1.00, (0xc0, 0x1c, 0x04)),
]
LEVELS = 48
SRAM = "fakeram_256x64"


class MapError(Exception):
    pass


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_rgb), (high, high_rgb) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            break
    weight = (fraction - low) / (high - low)
    red, green, blue = [round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb)]
    return (red << 16) | (green << 8) | blue


def column(header, path, *words):
    for index, name in enumerate(header):
        if name.strip().lower() in words:
            return index
    raise MapError(f"{path}: no column {' or '.join(words)} in header {','.join(header)}")


def read_voltages(path):
    if not path.is_file():
        raise MapError(f"{path}: missing")
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header:
            raise MapError(f"{path}: empty")
        x_index = column(header, path, "x", "x_um", "x location")
        y_index = column(header, path, "y", "y_um", "y location")
        volt_index = column(header, path, "voltage", "voltage_v", "v")
        name_index = next((i for i, name in enumerate(header) if name.strip().lower() in ("instance", "inst", "name")), None)
        points = []
        names = []
        for number, row in enumerate(rows, start=2):
            if not row:
                continue
            try:
                values = [float(row[x_index]), float(row[y_index]), float(row[volt_index])]
            except (IndexError, ValueError):
                raise MapError(f"{path}:{number}: unreadable line {','.join(row)}") from None
            if not all(math.isfinite(value) for value in values):
                raise MapError(f"{path}:{number}: not a number in {','.join(row)}")
            points.append(values)
            names.append(row[name_index].replace("\\", "") if name_index is not None else "-")
    if not points:
        raise MapError(f"{path}: no nodes")
    return numpy.array(points), names


def read_geometry(path):
    if not path.is_file():
        raise MapError(f"{path}: missing")
    geometry = {"macros": []}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        try:
            if fields[0] == "block":
                geometry["block"] = fields[1]
            elif fields[0] in ("die", "core"):
                geometry[fields[0]] = tuple(float(value) for value in fields[1:5])
            elif fields[0] == "macro":
                name = fields[1].replace("\\", "")
                geometry["macros"].append((name, fields[2], tuple(float(value) for value in fields[3:7])))
            else:
                raise ValueError
        except (IndexError, ValueError):
            raise MapError(f"{path}:{number}: unreadable line {line}") from None
    if "die" not in geometry:
        raise MapError(f"{path}: no die")
    return geometry


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def compass(box, x, y):
    column_name = ["west", "", "east"][min(2, int(3 * (x - box[0]) / (box[2] - box[0])))]
    row_name = ["south", "", "north"][min(2, int(3 * (y - box[1]) / (box[3] - box[1])))]
    return (row_name + (" " if row_name and column_name else "") + column_name) or "centre"


def describe(geometry, x, y):
    if geometry is None:
        return "no geometry given"
    tiles = [macro for macro in geometry["macros"] if macro[1] != SRAM]
    srams = [macro for macro in geometry["macros"] if macro[1] == SRAM]
    for name, master, box in srams:
        if inside(box, x, y):
            return f"SRAM {name}"
    for name, master, box in tiles:
        if inside(box, x, y):
            return f"{name} {compass(box, x, y)}"
    if not tiles:
        return f"core {compass(geometry['core'], x, y)}"
    south = max((box[3] for _, _, box in tiles if box[3] <= y), default=None)
    north = min((box[1] for _, _, box in tiles if box[1] >= y), default=None)
    if south is not None and north is not None:
        nearest = min(srams, key=lambda macro: abs((macro[2][0] + macro[2][2]) / 2 - x), default=None)
        if nearest and abs((nearest[2][0] + nearest[2][2]) / 2 - x) < 40.0:
            return f"spine beside {nearest[0]}"
        return "spine"
    beside = sorted(tiles, key=lambda macro: min(abs(macro[2][0] - x), abs(macro[2][2] - x)))[:2]
    return "channel " + "/".join(sorted(name for name, _, _ in beside))


def hot_spots(drop, nodes, extent, bin_um, separation, count):
    chosen = []
    filled = numpy.nan_to_num(drop, nan=-1.0)
    for flat in numpy.argsort(filled, axis=None)[::-1]:
        row, col = numpy.unravel_index(flat, drop.shape)
        if filled[row, col] < 0 or len(chosen) == count:
            break
        x = extent[0] + (col + 0.5) * bin_um
        y = extent[1] + (row + 0.5) * bin_um
        if all(math.hypot(x - cx, y - cy) >= separation for cx, cy, _, _ in chosen):
            chosen.append((x, y, float(drop[row, col]), int(nodes[row, col])))
    return chosen


def draw(path, title, drop_pct, extent, bin_um, scale_pct, geometry, spots):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("map")
    levels = [layout.layer(index, 0) for index in range(LEVELS)]
    frames = layout.layer(LEVELS + 1, 0)
    labels = layout.layer(LEVELS + 2, 0)

    for row, col in zip(*numpy.nonzero(~numpy.isnan(drop_pct))):
        fraction = min(1.0, drop_pct[row, col] / scale_pct)
        box = db.DBox(extent[0] + col * bin_um, extent[1] + row * bin_um,
                      extent[0] + (col + 1) * bin_um, extent[1] + (row + 1) * bin_um)
        cell.shapes(levels[min(LEVELS - 1, int(fraction * LEVELS))]).insert(box)
    die = db.DBox(*geometry["die"]) if geometry else db.DBox(*extent)

    width = die.width()
    height = die.height()
    text_um = max(width, height) / 60.0
    if geometry:
        cell.shapes(frames).insert(db.DPath([die.p1, db.DPoint(die.right, die.bottom), die.p2,
                                             db.DPoint(die.left, die.top), die.p1], text_um / 8))
        for name, master, box in geometry["macros"]:
            outline = db.DBox(*box)
            cell.shapes(frames).insert(db.DPath([outline.p1, db.DPoint(outline.right, outline.bottom), outline.p2,
                                                 db.DPoint(outline.left, outline.top), outline.p1], text_um / 10))
            if master == SRAM:
                # the banks are narrower than their names, so they get their index below the outline
                index = "".join(character for character in name.split(".")[0] if character.isdigit())
                place = db.DVector(outline.center().x - text_um / 3, outline.bottom - 1.5 * text_um)
                cell.shapes(labels).insert(db.DText(index, db.DTrans(place)))
            else:
                place = db.DVector(outline.left + text_um / 3, outline.top - 1.5 * text_um)
                cell.shapes(labels).insert(db.DText(name, db.DTrans(place)))
    for rank, (x, y, _, _) in enumerate(spots, start=1):
        cell.shapes(labels).insert(db.DText(str(rank), db.DTrans(db.DVector(x, y))))

    bar_bottom = die.bottom - 4 * text_um
    bar_width = width / LEVELS
    for index in range(LEVELS):
        cell.shapes(levels[index]).insert(db.DBox(die.left + index * bar_width, bar_bottom,
                                                  die.left + (index + 1) * bar_width, bar_bottom + text_um))
    for fraction in (0.0, 0.5, 1.0):
        cell.shapes(labels).insert(db.DText(f"{fraction * scale_pct:.2f} %",
                                            db.DTrans(db.DVector(die.left + fraction * width * 0.94,
                                                                 bar_bottom - 1.6 * text_um))))
    cell.shapes(labels).insert(db.DText(title, db.DTrans(db.DVector(die.left, die.top + text_um))))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                       ("default-text-size", str(text_um)), ("apply-text-trans", "true"),
                       ("text-color", "#000000"), ("text-visible", "true")):
        view.set_config(key, value)
    properties = view.begin_layers()
    while not properties.at_end():
        current = properties.current()
        number = current.source_layer
        current.dither_pattern = 0
        current.width = 1
        if number < LEVELS:
            current.fill_color = current.frame_color = colour((number + 0.5) / LEVELS)
        else:
            current.fill_color = current.frame_color = 0x000000
        properties.next()
    view.zoom_box(db.DBox(die.left - 2 * text_um, bar_bottom - 3 * text_um, die.right + 2 * text_um, die.top + 3 * text_um))
    pixels_wide = 1000
    pixels_high = round(pixels_wide * (die.height() + 12 * text_um) / (die.width() + 4 * text_um))
    view.save_image(str(path), pixels_wide, pixels_high)


def read_report(path):
    values = {}
    if not path.is_file():
        raise MapError(f"{path}: missing")
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        key, _, value = line.partition(" ")
        if not key or not value:
            raise MapError(f"{path}:{number}: unreadable line {line}")
        values[key] = value
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", type=Path, required=True, help="sign-off output folder holding ir/")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--geometry", type=Path, help="outline and macros from geometry.tcl")
    parser.add_argument("--tile-report", type=Path, help="report of the tile's own map, added to this level's drop")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--spots", type=int, default=5)
    arguments = parser.parse_args()

    geometry = read_geometry(arguments.geometry) if arguments.geometry else None
    tile = read_report(arguments.tile_report) if arguments.tile_report else None
    arguments.out.mkdir(parents=True, exist_ok=True)
    lines = [f"run {arguments.run}", f"scale {arguments.scale}", f"supply_v {arguments.supply}"]
    spot_lines = ["rail\trank\tx_um\ty_um\tdrop_pct\tdrop_mv\tlocation\tworst_instance"]
    failed = False

    for rail, powered in RAILS.items():
        points, names = read_voltages(arguments.run / "ir" / f"{rail}.voltage.csv")
        volts = points[:, 2]
        if numpy.any(volts < -0.05 * arguments.supply) or numpy.any(volts > 1.05 * arguments.supply):
            raise MapError(f"{rail}: node voltages {volts.min():.4f} to {volts.max():.4f} V lie outside the supply range")
        drop = (arguments.supply - volts if powered else volts) * arguments.scale
        drop_pct = 100.0 * drop / arguments.supply

        if geometry:
            extent = geometry["die"]
            outside = ~((points[:, 0] >= extent[0] - 1) & (points[:, 0] <= extent[2] + 1)
                        & (points[:, 1] >= extent[1] - 1) & (points[:, 1] <= extent[3] + 1))
            if numpy.any(outside):
                raise MapError(f"{rail}: {int(outside.sum())} nodes lie outside the die of {arguments.geometry}")
        else:
            extent = (points[:, 0].min(), points[:, 1].min(), points[:, 0].max(), points[:, 1].max())
        bin_um = max(extent[2] - extent[0], extent[3] - extent[1]) / 200.0
        columns = max(1, math.ceil((extent[2] - extent[0]) / bin_um))
        rows = max(1, math.ceil((extent[3] - extent[1]) / bin_um))
        grid = numpy.full((rows, columns), numpy.nan)
        col_index = numpy.clip(((points[:, 0] - extent[0]) / bin_um).astype(int), 0, columns - 1)
        row_index = numpy.clip(((points[:, 1] - extent[1]) / bin_um).astype(int), 0, rows - 1)
        order = numpy.argsort(drop_pct)
        grid[row_index[order], col_index[order]] = drop_pct[order]
        worst_node = numpy.full((rows, columns), -1)
        worst_node[row_index[order], col_index[order]] = order

        worst = int(numpy.argmax(drop_pct))
        worst_pct = float(drop_pct[worst])
        lines += [
            f"{rail}_nodes {len(volts)}",
            f"{rail}_worst_drop_mv {1000 * drop[worst]:.2f}",
            f"{rail}_worst_drop_pct {worst_pct:.3f}",
            f"{rail}_worst_at {points[worst, 0]:.2f} {points[worst, 1]:.2f} {describe(geometry, points[worst, 0], points[worst, 1])}"
            + f" ({names[worst]})",
        ]

        separation = 0.08 * max(extent[2] - extent[0], extent[3] - extent[1])
        spots = hot_spots(grid, worst_node, extent, bin_um, separation, arguments.spots)
        for rank, (x, y, value, node) in enumerate(spots, start=1):
            where = describe(geometry, x, y)
            spot_lines.append(f"{rail}\t{rank}\t{x:.1f}\t{y:.1f}\t{value:.3f}\t{value * arguments.supply * 10:.2f}\t{where}\t{names[node]}")

        scale_pct = max(0.05, math.ceil(worst_pct * 20) / 20)
        picture = arguments.out / f"{rail}.png"
        name = geometry.get("block", "") if geometry else ""
        draw(picture, f"{name} {rail} drop at {arguments.scale} x workload current, worst {worst_pct:.3f} % of {arguments.supply} V",
             grid, extent, bin_um, scale_pct, geometry, spots)
        if not picture.is_file():
            raise MapError(f"{picture}: not written")
        lines.append(f"{rail}_map {picture}")

        if tile:
            key = f"{rail}_worst_drop_pct"
            if key not in tile:
                raise MapError(f"{arguments.tile_report}: no {key}")
            try:
                tile_pct = float(tile[key])
            except ValueError:
                raise MapError(f"{arguments.tile_report}: unreadable {key} {tile[key]}") from None
            total = worst_pct + tile_pct
            verdict = "PASS" if total <= arguments.limit_pct else "FAIL"
            failed |= verdict == "FAIL"
            lines.append(f"{rail}_tile_drop_pct {tile_pct:.3f}")
            lines.append(f"{rail}_combined_pct {total:.3f} {verdict} (at most {arguments.limit_pct})")

    (arguments.out / "ir_map.txt").write_text("\n".join(lines) + "\n")
    (arguments.out / "hot_spots.tsv").write_text("\n".join(spot_lines) + "\n")
    print("\n".join(lines))
    print("\n".join(spot_lines))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MapError as error:
        print(f"ir_map: {error}", file=sys.stderr)
        sys.exit(1)
