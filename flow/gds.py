#!/usr/bin/env python3
"""Streams the routed DEF to GDS, with the cells' own layouts merged in (KLayout)."""

import argparse
import os
import pathlib
import re
import sys

import klayout.db as db

PLATFORM = pathlib.Path(os.environ["ASAP7_PLATFORM"])
MACROS = ("fakeram7_128x64", "fakeram_256x64", "fakeregfile_64x64")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--top", default="totana_psx")
    # The SRAM views are abstracts with no layout, and stay empty cells in the GDS.
    parser.add_argument("--allow-empty", default="fake.*")
    args = parser.parse_args()

    # Reader options from the platform's technology, with the LEF files named by full path:
    # the technology's own paths count from the DEF's folder, and vias go missing without them.
    technology = db.Technology()
    technology.load(str(PLATFORM / "KLayout/asap7.lyt"))
    options = technology.load_layout_options
    lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"]
    lefs += sorted(PLATFORM.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [PLATFORM / f"lef/{macro}.lef" for macro in MACROS]
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")

    # Cells
    # Every cell that the DEF places is emptied of its LEF abstract and takes the layout of the
    # same name from the kit's GDS files.
    masters = {name for path in lefs for name in re.findall(r"^MACRO (\S+)", path.read_text(), re.M)}
    placed = {layout.cell(index).name for index in top.called_cells()} & masters
    for name in placed:
        layout.cell(name).clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in sorted(PLATFORM.glob("gds/asap7sc7p5t_28_*_220121a.gds")):
        layout.read(str(path), merge)

    # Cells that the kit's files bring but the design never places
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    allowed = re.compile(args.allow_empty)
    empty = sorted(name for name in placed
                   if layout.cell(name).is_empty() and not layout.cell(name).child_cells() and not allowed.fullmatch(name))
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells, first {empty[:5]}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.out))
    print(f"gds: {args.out}, {len(placed)} cells, {len(layout.top_cells())} top cell")


if __name__ == "__main__":
    main()
