"""GDS merge of bmt"""

import os
import sys

import klayout.db as db


def main():
    def_file = os.environ["GDS_DEF"]
    out_file = os.environ["GDS_OUT"]
    layer_map = os.environ["GDS_LAYER_MAP"]
    lef_files = os.environ["GDS_LEFS"].split()
    cell_gds = os.environ["GDS_CELLS"].split()

    # Read the cell layouts, which replace the LEF abstracts of the same name
    print(f"reading {len(cell_gds)} cell libraries")
    libraries = []
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        libraries.append(library)

    # Read the DEF with absolute LEF paths, so that no via is lost to a relative path
    config = db.LEFDEFReaderConfiguration()
    config.map_file = layer_map
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    print(f"reading {def_file}")
    layout.read(def_file, options)

    # Fail on a LEF macro that no cell library holds, since it would keep only its abstract
    macros = set()
    for path in lef_files:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macros.add(words[1])
    drawn = {cell.name for library in libraries for cell in library.each_cell()}
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.each_child_cell()}
    missing = sorted((used & macros) - drawn)
    for name in missing:
        print(f"FAIL cell without layout: {name}")
    print(f"{len(used & macros)} cell masters placed, {len(missing)} without layout")

    layout.write(out_file)
    print(f"wrote {out_file} with top cell {top.name}, {layout.cells()} cells")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
