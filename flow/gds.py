"""Stream the final DEF to GDS with the cells' own layouts, for sign-off's drc and lvs."""

import argparse
import pathlib
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--tech", required=True, type=pathlib.Path, help="the platform's .lyt")
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path, help="technology LEF first")
    parser.add_argument("--gds", action="append", default=[], type=pathlib.Path, help="cell and macro layouts")
    parser.add_argument("--black-box", action="append", default=[], help="macro without a layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # The LEF files are given by absolute path: the .lyt's own paths count from the DEF's folder, and a DEF read
    # from elsewhere loses its vias with no more than a warning.
    tech = db.Technology()
    tech.load(str(args.tech))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = [str(path.resolve()) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    # placement blockages and regions have no mask layer
    options.lefdef_config.produce_placement_blockages = False
    options.lefdef_config.produce_regions = False

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # The DEF brings each master as its LEF view. Those views are emptied and filled from the cells' GDS; the
    # vias that the DEF reader made are no masters and stay as they are.
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(str(path))
        drawn.update(cell.name for cell in library.each_cell())
    masters = drawn | set(args.black_box)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()
    for path in args.gds:
        layout.read(str(path))

    # Only the top and what it places go into the stream; the libraries' other cells are left behind.
    streamed = db.Layout()
    streamed.dbu = layout.dbu
    streamed.create_cell(args.top).copy_tree(top)
    empty = sorted(cell.name for cell in streamed.each_cell() if cell.is_empty() and cell.name != args.top)
    missing = [name for name in empty if name not in args.black_box]
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    for cell in streamed.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            sys.exit(f"cell {cell.name} is placed nowhere")
    if len(streamed.top_cells()) != 1:
        sys.exit(f"the stream has {len(streamed.top_cells())} top cells")

    streamed.write(str(args.out))
    instances = sum(1 for _ in top.each_inst())
    print(f"{args.out}: {args.top} with {instances} instances, black boxes: {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()
