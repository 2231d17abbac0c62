import sys
from collections import defaultdict

TILE_GCELLS = 5
ROW_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def fail(message):
    sys.exit(f"congestion excerpt: {message}")


def read_gcells(path):
    table = {"macros": [], "layers": [], "gcells": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "source":
                table["source"] = words[1]
            elif kind == "units":
                table["units"] = int(words[1])
            elif kind in ("die", "core"):
                table[kind] = [int(word) for word in words[1:5]]
            elif kind in ("x", "y"):
                table[kind] = [int(word) for word in words[1:]]
            elif kind == "macro":
                table["macros"].append((words[1], words[2], *[int(word) for word in words[3:7]]))
            elif kind == "layer":
                table["layers"].append((words[1], words[2]))
            elif kind == "gcell":
                name, x, y, tracks, reduction, usage = words[1], *[int(word) for word in words[2:7]]
                if usage < reduction:
                    fail(f"{name} gcell ({x}, {y}) has less usage than reduction")
                table["gcells"][name, x, y] = (tracks, tracks - reduction, usage - reduction)
    expected = len(table.get("x", [])) * len(table.get("y", [])) * len(table["layers"])
    if expected == 0 or len(table["gcells"]) != expected:
        fail(f"{path} is incomplete")
    return table


def um(value, units):
    return value / units


# regions around the macro rows
def find_regions(table):
    units = table["units"]
    rows = sorted((macro for macro in table["macros"] if macro[1] == ROW_MACRO), key=lambda macro: (macro[3], macro[2]))
    if len(rows) != 4:
        fail(f"expected four {ROW_MACRO} macros, found {len(rows)}")
    lower = sorted(rows[:2], key=lambda macro: macro[2])
    upper = sorted(rows[2:], key=lambda macro: macro[2])
    if lower[0][3] != lower[1][3] or upper[0][3] != upper[1][3] or upper[0][3] <= lower[0][5]:
        fail("the four 512x64 macros do not stand in two rows")
    west, east = upper
    row_bottom, row_top = west[3], west[5]
    above = [macro[3] for macro in table["macros"]
             if macro[3] >= row_top and macro[2] < east[4] and macro[4] > west[2]]
    strip_top = min(above, default=row_top + 40 * units)
    regions = {
        "channel": (max(lower[0][2], west[2]), lower[0][5], min(lower[1][4], east[4]), row_bottom),
        "upper gap": (west[4], row_bottom, east[2], row_top),
        "west of upper row": (table["core"][0], row_bottom, west[2], row_top),
        "above upper row": (west[2], row_top, east[4], strip_top),
    }
    return regions, strip_top


def gcell_box(table, x, y):
    xs, ys, die = table["x"], table["y"], table["die"]
    x_max = xs[x + 1] if x + 1 < len(xs) else die[2]
    y_max = ys[y + 1] if y + 1 < len(ys) else die[3]
    return xs[x], ys[y], x_max, y_max


def percent(demand, capacity):
    if capacity == 0:
        return "-" if demand == 0 else "over"
    return f"{round(100 * demand / capacity)}%"


def main(gcells_path, report_path):
    table = read_gcells(gcells_path)
    units = table["units"]
    regions, strip_top = find_regions(table)
    columns, rows = len(table["x"]), len(table["y"])
    pitch = um(table["x"][1] - table["x"][0], units)
    lines = [
        "zenith_sar global-route congestion of the south arm",
        f"source {table['source']}, gcell grid as the router stored it, {pitch:g} um gcells",
        "capacity: tracks left after obstructions and layer adjustments, demand: global-route wires, "
        "usage: demand / capacity",
        "",
    ]

    # regions
    lines.append(f"{'region (x, y in um)':42}{'layer':8}{'tracks':>7}{'capacity':>10}{'demand':>8}"
                 f"{'usage':>7}{'gcells':>8}{'full':>6}{'over':>6}")
    for label, box in regions.items():
        members = [(x, y) for x in range(columns) for y in range(rows)
                   if box[0] <= sum(gcell_box(table, x, y)[0::2]) / 2 < box[2]
                   and box[1] <= sum(gcell_box(table, x, y)[1::2]) / 2 < box[3]]
        where = (f"{label} {um(box[0], units):.0f}-{um(box[2], units):.0f}, "
                 f"{um(box[1], units):.0f}-{um(box[3], units):.0f}")
        for name, _ in table["layers"]:
            cells = [table["gcells"][name, x, y] for x, y in members]
            tracks = sum(cell[0] for cell in cells)
            capacity = sum(cell[1] for cell in cells)
            demand = sum(cell[2] for cell in cells)
            full = sum(1 for cell in cells if 0 < cell[1] == cell[2])
            overflow = sum(1 for cell in cells if cell[2] > cell[1])
            lines.append(f"{where:42}{name:8}{tracks:>7}{capacity:>10}{demand:>8}{percent(demand, capacity):>7}"
                         f"{len(cells):>8}{full:>6}{overflow:>6}")
            where = ""
    lines.append("")

    # tile maps
    tile = TILE_GCELLS * pitch
    tile_columns = (columns + TILE_GCELLS - 1) // TILE_GCELLS
    tile_rows = min((rows + TILE_GCELLS - 1) // TILE_GCELLS, int(um(strip_top, units) // tile) + 1)
    maps = {}
    for name, _ in table["layers"]:
        capacity = defaultdict(int)
        demand = defaultdict(int)
        over = set()
        for x in range(columns):
            for y in range(rows):
                cell = table["gcells"][name, x, y]
                key = (x // TILE_GCELLS, y // TILE_GCELLS)
                capacity[key] += cell[1]
                demand[key] += cell[2]
                if cell[2] > cell[1]:
                    over.add(key)
        grid = []
        for row in reversed(range(tile_rows)):
            text = ""
            for column in range(tile_columns):
                key = (column, row)
                if key in over:
                    text += "X"
                elif capacity[key] == 0:
                    text += "-"
                else:
                    text += str(min(9, 10 * demand[key] // capacity[key]))
            grid.append(text)
        maps[name] = grid
    lines.append(f"usage of each {tile:g} um tile, tens of percent (X: a gcell over capacity, -: no capacity left), "
                 "y of the tile's lower edge in um")
    axis = "".join(f"{int(column * tile):<10}" for column in range(0, tile_columns - 4, 10))
    names = [name for name, _ in table["layers"]]
    for first, second in zip(names[0::2], names[1::2]):
        directions = dict(table["layers"])
        lines.append(f"{'':6}{first + ' ' + directions[first]:{tile_columns + 4}}{second} {directions[second]}")
        for row, (left, right) in enumerate(zip(maps[first], maps[second])):
            lines.append(f"{int((tile_rows - 1 - row) * tile):>5} {left}    {right}")
    lines.append(f"{'x um':>5} {axis:{tile_columns + 4}}{axis}")

    # overflow over the whole die
    over_tiles = defaultdict(list)
    for (name, x, y), cell in table["gcells"].items():
        if cell[2] > cell[1]:
            over_tiles[name, x // TILE_GCELLS, y // TILE_GCELLS].append(cell)
    if not over_tiles:
        lines.append(f"overflowing gcells (demand above capacity): none in {names[0]} to {names[-1]} over the whole die")
    else:
        lines.append(f"tiles with overflowing gcells: {len(over_tiles)}")
        for (name, column, row), cells in sorted(over_tiles.items())[:8]:
            worst = max(cells, key=lambda cell: cell[2] - cell[1])
            lines.append(f"  {name} x {column * tile:.0f}-{(column + 1) * tile:.0f} y {row * tile:.0f}-"
                         f"{(row + 1) * tile:.0f}: {len(cells)} gcells, worst demand {worst[2]} on capacity {worst[1]}")
        if len(over_tiles) > 8:
            lines.append(f"  and {len(over_tiles) - 8} more tiles")

    with open(report_path, "w") as stream:
        stream.write("\n".join(line.rstrip() for line in lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_excerpt.py GCELLS REPORT")
    main(sys.argv[1], sys.argv[2])
