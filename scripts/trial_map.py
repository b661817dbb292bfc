#!/usr/bin/env python3
# ------------------------------------------------------------------
# trial_map.py  congestion map and hottest area by unit
# ------------------------------------------------------------------

import argparse
import subprocess
import sys
from collections import defaultdict

WINDOW = 5
HALO = 10.0


def read_loads(path):
    grid = None
    macros = []
    usage = {}
    capacity = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "grid":
                grid = tuple(int(value) for value in fields[1:])
            elif fields[0] == "macro":
                macros.append((fields[1], *(int(value) for value in fields[2:])))
            elif fields[0] == "cell":
                key = (int(fields[1]), int(fields[2]))
                usage[key] = float(fields[3])
                capacity[key] = float(fields[4])
            else:
                sys.exit(f"trial_map: unparsed line in {path}: {line.strip()}")
    if grid is None or not usage:
        sys.exit(f"trial_map: no grid in {path}")
    return grid, macros, usage, capacity


def read_cells(path):
    owners = defaultdict(lambda: defaultdict(float))
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"trial_map: unparsed line in {path}: {line.strip()}")
            owners[(int(fields[0]), int(fields[1]))][fields[2]] += float(fields[3])
    return owners


# Routing cells that touch a macro or its halo, whose blockages would
# count as load
def blocked_cells(grid, macros):
    columns, rows, step_x, step_y, dbu = grid
    halo = int(HALO * dbu)
    blocked = set()
    for _, x_low, y_low, x_high, y_high in macros:
        for x in range(max(0, (x_low - halo) // step_x), min(columns, (x_high + halo) // step_x + 1)):
            for y in range(max(0, (y_low - halo) // step_y), min(rows, (y_high + halo) // step_y + 1)):
                blocked.add((x, y))
    return blocked


# Load of a window of WINDOW x WINDOW cells clear of the macros, owned
# by the unit with the most cell area in it
def hottest_by_unit(grid, usage, capacity, owners, blocked):
    columns, rows = grid[0], grid[1]
    hottest = {}
    for column in range(columns - WINDOW + 1):
        for row in range(rows - WINDOW + 1):
            if any((x, y) in blocked for x in range(column, column + WINDOW) for y in range(row, row + WINDOW)):
                continue
            used = 0.0
            total = 0.0
            area = defaultdict(float)
            for x in range(column, column + WINDOW):
                for y in range(row, row + WINDOW):
                    used += usage[(x, y)]
                    total += capacity[(x, y)]
                    for unit, value in owners.get((x, y), {}).items():
                        area[unit] += value
            if total == 0 or not area:
                continue
            unit = max(area, key=area.get)
            load = used / total
            if unit not in hottest or load > hottest[unit][0]:
                hottest[unit] = (load, column, row)
    return hottest


def colour(load):
    load = max(0.0, min(1.0, load))
    if load < 0.5:
        return (0, int(255 * load * 2), int(255 * (1 - load * 2)))
    return (int(255 * (load - 0.5) * 2), int(255 * (1 - (load - 0.5) * 2)), 0)


def write_map(path, grid, macros, usage, capacity):
    columns, rows, step_x, step_y, _ = grid
    pixels = [[(0, 0, 0)] * columns for _ in range(rows)]
    for (x, y), used in usage.items():
        total = capacity[(x, y)]
        pixels[rows - 1 - y][x] = colour(used / total) if total else (60, 60, 60)
    for _, x_low, y_low, x_high, y_high in macros:
        for x in range(x_low // step_x, min(columns, x_high // step_x + 1)):
            for y in (y_low // step_y, min(rows - 1, y_high // step_y)):
                pixels[rows - 1 - y][x] = (255, 255, 255)
        for y in range(y_low // step_y, min(rows, y_high // step_y + 1)):
            for x in (x_low // step_x, min(columns - 1, x_high // step_x)):
                pixels[rows - 1 - y][x] = (255, 255, 255)
    portable = path + ".ppm"
    with open(portable, "wb") as handle:
        handle.write(f"P6 {columns} {rows} 255\n".encode())
        for line in pixels:
            handle.write(bytes(value for pixel in line for value in pixel))
    subprocess.run(["convert", portable, "-scale", "300%", path], check=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--loads", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--picture")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    grid, macros, usage, capacity = read_loads(arguments.loads)
    owners = read_cells(arguments.cells)
    hottest = hottest_by_unit(grid, usage, capacity, owners, blocked_cells(grid, macros))
    step_x, step_y, dbu = grid[2], grid[3], grid[4]
    with open(arguments.report, "w") as report:
        report.write(f"# hottest {WINDOW} x {WINDOW} window of global-routing cells clear of the macros by unit, made by trial_map.py\n")
        for unit in sorted(hottest, key=lambda name: -hottest[name][0]):
            load, column, row = hottest[unit]
            report.write(f"{unit:<16} {100 * load:6.1f} %  at ({column * step_x / dbu:7.1f}, {row * step_y / dbu:7.1f}) um\n")
    print(open(arguments.report).read(), end="")
    if arguments.picture:
        write_map(arguments.picture, grid, macros, usage, capacity)


if __name__ == "__main__":
    main()
