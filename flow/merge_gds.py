# Terrapin-LAR GDS merge
#
# Run as: klayout -zz -r flow/merge_gds.py -rd design=DEF -rd out=GDS -rd tech=LYT -rd lefs="LEF ..." -rd cells="GDS ..."
#   -rd empty=REGEX names the cells that may stay without a layout of their own.

import re
import sys

import pya


def main():
    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config

    # Give every LEF by its full path
    # The technology's own LEF path counts from the DEF's folder, and a DEF read from elsewhere
    # silently loses its signal vias.
    config.lef_files = lefs.split()
    config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(design, options)
    top = layout.top_cell()
    print(f"merge: read {design}, top cell {top.name}")

    # Put the cells' layouts in place of their LEF views
    # Each cell keeps its name and its instances, so the GDS holds the cells as instances.
    filled = set()
    for path in cells.split():
        library = pya.Layout()
        library.read(path)
        for library_cell in library.each_cell():
            if not layout.has_cell(library_cell.name) or library_cell.name in filled:
                continue
            target = layout.cell(library_cell.name)
            target.clear()
            target.copy_tree(library_cell)
            filled.add(library_cell.name)
        print(f"merge: {path}: {len(filled)} cells laid so far")

    # Fail on a LEF macro that has no layout
    # Via cells that the DEF reader made from the via rules are drawn already.
    macros = set()
    for path in lefs.split():
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    allowed = re.compile(empty) if empty else None
    missing = []
    for cell in top.each_child_cell():
        name = layout.cell(cell).name
        if name in filled or name not in macros:
            continue
        if allowed and allowed.fullmatch(name):
            print(f"merge: {name} keeps its LEF pins as a black box")
            continue
        missing.append(name)
    if missing:
        print(f"merge: no layout for {len(missing)} cells, such as {missing[:5]}")
        sys.exit(1)

    # Write the stream
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(out, save)
    print(f"merge: wrote {out}")


empty = globals().get("empty", "")
main()
