# ============================================================================
# gds.py : routed DEF and kit cell layouts merged into one GDS
# ============================================================================
# Runs in KLayout's Python module. Arguments: DEF, output GDS, then the kit's
# technology LEF, cell LEFs and cell GDS files, each list behind its flag.

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", nargs="*", default=[],
                        help="cells that may stay abstract, such as macros without a layout")
    args = parser.parse_args()

    # The kit's layer map and reader settings, with the LEFs given here.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no top cell {args.top} in {args.def_file}")

    # Every library cell that the DEF places gets the kit's drawn layout in
    # place of its abstract; via cells of the DEF stay as they are.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macros.add(words[1])
    placed = {layout.cell(index).name for index in top.called_cells()} & macros
    drawn = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            if cell.name in placed and cell.name not in drawn:
                target = layout.cell(cell.name)
                target.clear()
                target.copy_tree(cell)
                drawn.add(cell.name)

    missing = sorted(name for name in placed - drawn
                     if not any(name.startswith(prefix) for prefix in args.allow_empty))
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} cells, such as {missing[:5]}")

    layout.write(args.out)
    print(f"gds: {len(drawn)} cell layouts merged into {args.out}")


if __name__ == "__main__":
    main()
