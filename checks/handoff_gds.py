#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print("FAIL handoff GDS: no klayout module in this Python; run it with the Python that has KLayout's")
    sys.exit(1)


def own_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            counts[str(layout.get_info(index))] = size
    return counts


def regions(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            shapes[str(layout.get_info(index))] = region
    return shapes


def placements(cell):
    return sorted((inst.cell.name, str(inst.cplx_trans), inst.size()) for inst in cell.each_inst())


# The stream step merges cells of one name from the kit's GDS and the pair's,
# so a library cell inside the top can hold each shape twice. Library cells are
# therefore compared by the area that each layer covers, and the pair's own
# cell shape by shape and placement by placement.
def compare(top, block, name, problems):
    merged = top.cell(name)
    own = block.cell(name)
    if own_counts(top, merged) != own_counts(block, own):
        problems.append(f"{name}: its own shapes differ between the top and its GDS")
    if placements(merged) != placements(own):
        problems.append(f"{name}: its placements differ between the top and its GDS")
    doubled = 0
    for index in own.called_cells():
        child = block.cell(index)
        other = top.cell(child.name)
        if other is None:
            problems.append(f"{child.name}, used in {name}, is not in the top")
            continue
        first = regions(top, other)
        second = regions(block, child)
        if set(first) != set(second) or any(not (first[layer] ^ second[layer]).is_empty() for layer in first):
            problems.append(f"{child.name}: its layers differ between the top and the {name} GDS")
        if own_counts(top, other) != own_counts(block, child):
            doubled += 1
    return len(own.called_cells()), doubled


def read(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"{path} is missing")
    layout = db.Layout()
    layout.read(path)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Whether the top's GDS carries the pair's own layout.")
    parser.add_argument("--top", required=True, help="GDS of the top")
    parser.add_argument("--block", required=True, help="GDS of the hardened block")
    parser.add_argument("--top-cell", default="txffe")
    parser.add_argument("--block-cell", default="txffe_pair")
    parser.add_argument("--instances", type=int, default=4)
    arguments = parser.parse_args()
    problems = []

    try:
        top = read(arguments.top)
        block = read(arguments.block)
    except (OSError, RuntimeError) as error:
        print(f"FAIL handoff GDS: {error}")
        return 1

    top_cells = [cell.name for cell in top.top_cells()]
    if top_cells != [arguments.top_cell]:
        problems.append(f"{arguments.top}: top cells {top_cells}, not {arguments.top_cell}")
    block_cells = [cell.name for cell in block.top_cells()]
    if block_cells != [arguments.block_cell]:
        problems.append(f"{arguments.block}: top cells {block_cells}, not {arguments.block_cell}")

    merged = top.cell(arguments.block_cell)
    own = block.cell(arguments.block_cell)
    if merged is None or own is None:
        problems.append(f"no cell {arguments.block_cell} in {arguments.top if merged is None else arguments.block}")
    else:
        placed = 0
        if top.cell(arguments.top_cell) is not None:
            placed = sum(1 for inst in top.cell(arguments.top_cell).each_inst() if inst.cell.name == arguments.block_cell)
        if placed != arguments.instances:
            problems.append(f"{placed} instances of {arguments.block_cell} in {arguments.top_cell}, not {arguments.instances}")
        cells, doubled = compare(top, block, arguments.block_cell, problems)
        print(f"{arguments.block_cell}: placed {placed} times in {arguments.top_cell}, {own.child_instances()} "
              f"placements and {sum(own_counts(block, own).values())} shapes of its own, {cells} cells below it, "
              f"{doubled} of them with shapes held twice over in the top")
        if not own_counts(block, own):
            problems.append(f"{arguments.block}: {arguments.block_cell} holds no shapes of its own")

    empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty())
    print(f"cells without shapes in {arguments.top}: {', '.join(empty) if empty else 'none'}")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"FAIL handoff GDS: {len(problems)} problems")
        return 1
    print(f"PASS handoff GDS: the top holds the {arguments.block_cell} GDS, equal on every layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
