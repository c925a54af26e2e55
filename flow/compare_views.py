#!/usr/bin/env python3
"""Compares the port arcs of two timing views of the macro, table point by table point."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
DELAYS = ("cell_rise", "cell_fall")
CONSTRAINTS = ("rise_constraint", "fall_constraint")


def numbers(text):
    return tuple(float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text))


def grid_points(grid):
    if len(grid) == 0:
        return [()]
    if len(grid) == 1:
        return [(x,) for x in grid[0]]
    return [(x, y) for x in grid[0] for y in grid[1]]


def interpolate(axis, x):
    """Index below x on the axis and the fraction towards the next, extrapolating beyond the ends."""
    if len(axis) == 1:
        return 0, 0.0
    index = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= x) - 1))
    return index, (x - axis[index]) / (axis[index + 1] - axis[index])


def lookup(grid, values, point):
    if len(grid) == 0:
        return values[0]
    i, u = interpolate(grid[0], point[0])
    if len(grid) == 1:
        return values[i] + u * (values[min(i + 1, len(values) - 1)] - values[i])
    j, v = interpolate(grid[1], point[1])
    width = len(grid[1])
    i1 = min(i + 1, len(grid[0]) - 1)
    j1 = min(j + 1, width - 1)
    low = values[i * width + j] + v * (values[i * width + j1] - values[i * width + j])
    high = values[i1 * width + j] + v * (values[i1 * width + j1] - values[i1 * width + j])
    return low + u * (high - low)


def read_view(path):
    """Templates' index grids, and every table of every pin's timing groups as (pin, arc, table) -> (grid, values).

    An arc is the related pin, the timing type and whether the group has an sdf_cond, which marks the early times,
    with a count for arcs that repeat. A line that the reader does not know stops it.
    """
    with open(path) as handle:
        lines = handle.read().replace("\\\n", " ").split("\n")
    templates = {"scalar": ()}
    tables = {}
    template = pin = arc = table = None
    group_fields = {}
    arc_counts = {}
    values_text = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if values_text is not None:
            values_text += text
            if text.endswith(");"):
                tables[(pin, arc, table[0])] = (templates[table[1]], numbers(values_text))
                values_text = None
            continue
        match = re.match(r"lu_table_template\((\w+)\) \{$", text)
        if match:
            template = match.group(1)
            templates[template] = []
            continue
        if template is not None:
            if re.match(r"variable_[12] : \w+;$", text):
                continue
            match = re.match(r'index_[12]\("([^"]*)"\);$', text)
            if match:
                templates[template].append(numbers(match.group(1)))
                continue
            if text == "}":
                templates[template] = tuple(templates[template])
                template = None
                continue
            raise ValueError(f"{path}:{number}: unknown line in a template: {text}")
        match = re.match(r'pin\("([^"]+)"\) \{$', text)
        if match:
            pin = match.group(1)
            arc_counts = {}
            continue
        if text == "timing() {":
            group_fields = {}
            arc = None
            continue
        match = re.match(r'(related_pin|timing_type|sdf_cond|timing_sense) : "?([^";]*)"?;$', text)
        if match and pin is not None:
            group_fields[match.group(1)] = match.group(2)
            continue
        match = re.match(r"(\w+)\((\w+)\) \{$", text)
        if match and match.group(1) in TABLES:
            if arc is None:
                key = (group_fields.get("related_pin", ""), group_fields.get("timing_type", ""), "sdf_cond" in group_fields)
                arc_counts[key] = arc_counts.get(key, 0) + 1
                arc = key + (arc_counts[key],)
            table = (match.group(1), match.group(2))
            if table[1] not in templates:
                raise ValueError(f"{path}:{number}: table {table[0]} names no known template {table[1]}")
            continue
        if text.startswith("values(") and table is not None:
            values_text = text
            if text.endswith(");"):
                tables[(pin, arc, table[0])] = (templates[table[1]], numbers(values_text))
                values_text = None
            continue
    if values_text is not None:
        raise ValueError(f"{path}: the file ends inside a table")
    if not tables:
        raise ValueError(f"{path}: no timing table found")
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=5, help="largest changes listed in each direction")
    arguments = parser.parse_args()

    before = read_view(arguments.before)
    after = read_view(arguments.after)
    missing = sorted(set(before) ^ set(after))
    if missing:
        for key in missing[:20]:
            side = "before" if key in before else "after"
            print(f"only in {side}: {key[0]} {key[1]} {key[2]}")
        sys.exit(f"compare_views: {len(missing)} tables are in one view only")

    changes = []
    regridded = []
    for key in sorted(before):
        grid_before, values_before = before[key]
        grid_after, values_after = after[key]
        if grid_before != grid_after:
            moved = [lookup(grid_after, values_after, point) - value
                     for point, value in zip(grid_points(grid_before), values_before)]
            regridded.append((min(moved), max(moved), key))
            continue
        if len(values_before) != len(values_after):
            raise ValueError(f"{key}: {len(values_before)} values before and {len(values_after)} after")
        deltas = [a - b for b, a in zip(values_before, values_after)]
        changes.append((min(deltas), max(deltas), key))

    def label(key):
        pin, (related, kind, early, count), table = key
        return f"{pin} from {related} {kind}{' early' if early else ''} #{count} {table}"

    for title, names in (("delays", DELAYS), ("transitions", ("rise_transition", "fall_transition")),
                         ("constraints", CONSTRAINTS)):
        chosen = [change for change in changes if change[2][2] in names]
        if not chosen:
            continue
        low = min(change[0] for change in chosen)
        high = max(change[1] for change in chosen)
        print(f"{title}: {len(chosen)} tables on equal grids, change {low:+.2f} to {high:+.2f} ps")
        for change in sorted(chosen, key=lambda change: change[1], reverse=True)[:arguments.top]:
            print(f"  later   {change[1]:+7.2f} ps  {label(change[2])}")
        for change in sorted(chosen, key=lambda change: change[0])[:arguments.top]:
            print(f"  earlier {change[0]:+7.2f} ps  {label(change[2])}")
    print(f"tables on other index grids, the later view interpolated: {len(regridded)}")
    for low, high, key in sorted(regridded, key=lambda change: max(-change[0], change[1]), reverse=True)[:arguments.top]:
        print(f"  {low:+7.2f} to {high:+7.2f} ps  {label(key)}")


if __name__ == "__main__":
    main()
