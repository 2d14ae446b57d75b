import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the bank's GDS from its hand-off")
    parser.add_argument("target", help="the copy that the top's merge reads")
    parser.add_argument("--top", default="ssc_bank")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.source)
    top = layout.cell(options.top)
    if top is None:
        print(f"bank gds: no cell {options.top} in {options.source}")
        return 1

    # The merge reads the top's DEF first and adds a bank cell's shapes to the cell of the same name
    # that the DEF made. Via cells of one name differ between the levels (VIA_VIA45_1_2_58_58 has a
    # wider M4 pad at the top, which shorts bank wires), so the bank's via cells are renamed as
    # KLayout renames a cell that it keeps apart in a merge, with the suffix $1. Standard cells keep
    # their names, since both levels take them from the kit.
    renamed = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            cell.name = f"{cell.name}$1"
            renamed += 1
    layout.write(options.target)
    print(f"bank gds: {renamed} cells below {options.top} renamed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
