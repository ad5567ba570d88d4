# Hand-off layout of the block

import argparse
import re
import sys

import klayout.db as db


def unfilled(layout, allowed):
    """Cells that are placed but hold nothing, other than the kit's own empty cells."""
    found = []
    for cell in layout.each_cell():
        empty = cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0)
        if empty and not allowed.fullmatch(cell.name):
            found.append(cell)
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the block's layout with its partitions and memories merged in")
    parser.add_argument("--design", required=True)
    parser.add_argument("--layout", required=True, help="the routed block's GDS")
    parser.add_argument("--library", action="append", default=[], help="GDS of a partition or macro, merged where missing")
    parser.add_argument("--allow-empty", default="", help="pattern of the kit's cells that are empty by design")
    parser.add_argument("--report", default="", help="pattern of the cells to count")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    allowed = re.compile(args.allow_empty or r"(?!)")
    report = re.compile(args.report or r"(?!)")

    layout = db.Layout()
    layout.read(args.layout)
    print(f"gds: read {args.layout}, {layout.cells()} cells")

    # Merge the libraries only where a cell is missing
    # A cell that the routed layout already holds is kept as it is, so the
    # standard cells inside a partition are not drawn twice.
    missing = unfilled(layout, allowed)
    if missing:
        print("gds: cells without content: " + " ".join(sorted(cell.name for cell in missing)))
        for cell in missing:
            cell.ghost_cell = True
        options = db.LoadLayoutOptions()
        options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        for library in args.library:
            layout.read(library, options)
            print(f"gds: merged {library}")
    else:
        print("gds: every placed cell has its content, nothing merged")

    # Keep only the block's own tree
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"gds: no cell {args.design} in {args.layout}")
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    left = unfilled(layout, allowed)
    if left:
        sys.exit("gds: still without content: " + " ".join(sorted(cell.name for cell in left)))

    # Count the partitions and macros through the hierarchy
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        for inst in cell.each_inst():
            counts[inst.cell_index] = counts.get(inst.cell_index, 0) + counts.get(index, 0) * inst.size()
    for index, count in sorted(counts.items(), key=lambda item: layout.cell(item[0]).name):
        name = layout.cell(index).name
        if report.fullmatch(name):
            print(f"gds: {count} x {name}")
    layout.write(args.out)
    print(f"gds: wrote {args.out}, top cell {top.name}")


if __name__ == "__main__":
    main()
