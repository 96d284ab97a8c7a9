#!/usr/bin/env python3
# Routed DEF to GDS, with the kit's cell layouts and the hardened blocks' own GDS

import argparse
import collections
import os
import re
import sys

import klayout.db as db


class MergeError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS.")
    parser.add_argument("--design", required=True, help="top cell, named as the DEF's design")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--gds", action="append", default=[], help="a kit GDS of cell layouts")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS", help="a hardened block and its GDS")
    parser.add_argument("--abstract", default="", metavar="REGEX",
                        help="macros that the kit ships as a LEF alone, kept as empty cells")
    parser.add_argument("--out", required=True, help="GDS to write")
    return parser.parse_args()


def check_readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise MergeError(f"cannot read the {what} {path}")


def read_layout(path, options=None):
    layout = db.Layout()
    try:
        if options is None:
            layout.read(path)
        else:
            layout.read(path, options)
    except RuntimeError as error:
        raise MergeError(f"{path} is not readable: {str(error).splitlines()[0]}") from None
    return layout


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path, errors="replace") as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.M))
    return names


# DEF reader settings
# The LEF list is given whole, with absolute paths. The .lyt's own list counts from
# the DEF's folder, and a LEF not found there loses the vias with only a warning.
# LEF files beside the DEF are not read, because a block's abstract lies there.
def def_options(lyt, lefs):
    technology = db.Technology()
    technology.load(lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lefs]
    config.read_lef_with_def = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    layer_map = config.layer_map.dup()
    options.lefdef_config = config
    return options, layer_map


# Every layer that the DEF and LEFs produced must come from the map. The reader
# gives a layer that the map lacks a free GDS number of its own, which can be a
# device layer of the kit.
def check_layers(layout, layer_map):
    unmapped = []
    for index in layout.layer_indexes():
        if all(top.begin_shapes_rec(index).at_end() for top in layout.top_cells()):
            continue
        info = layout.get_info(index)
        logical = layer_map.logical(db.LayerInfo(info.name)) if info.name else -1
        if logical < 0 or not layer_map.mapping(logical).is_equivalent(db.LayerInfo(info.layer, info.datatype)):
            unmapped.append(f"{info.name or 'unnamed'} (it would be written as {info.layer}/{info.datatype})")
    if unmapped:
        raise MergeError(f"the technology maps no GDS layer for {', '.join(sorted(unmapped))}")


# A cell does not keep its layout alive, so each cell is kept with its layout.
def cell_layouts(paths, dbu):
    library = {}
    for path in paths:
        layout = read_layout(path)
        if abs(layout.dbu - dbu) > 1e-9:
            raise MergeError(f"{path} has a unit of {layout.dbu:g} um, and the DEF is read at {dbu:g} um")
        for cell in layout.each_cell():
            if cell.is_ghost_cell():
                continue
            if not cell.is_leaf():
                raise MergeError(f"kit cell {cell.name} in {path} places cells of its own")
            if cell.name in library:
                raise MergeError(f"cell {cell.name} is in both {library[cell.name][0]} and {path}")
            library[cell.name] = (path, layout, cell)
    return library


def same_shapes(one, other):
    infos = {cell.layout().get_info(index) for cell in (one, other) for index in cell.layout().layer_indexes()}
    for info in infos:
        regions = []
        for cell in (one, other):
            index = cell.layout().find_layer(info)
            regions.append(db.Region() if index is None else db.Region(cell.begin_shapes_rec(index)))
        if not (regions[0] ^ regions[1]).is_empty():
            return False
    return True


# Block grafting
# The block's own cells (its top and vias) are copied under their names, or
# renamed where the level already holds a different cell of that name. Kit cells
# are shared with the level and filled from the kit later, so the block brings
# no second copy of them.
def graft(layout, target, source, kit):
    copies = {}

    def counterpart(cell):
        if cell.cell_index() in copies:
            return copies[cell.cell_index()]
        here = layout.cell(cell.name)
        if cell.name in kit:
            if here is None:
                here = layout.create_cell(cell.name)
                here.ghost_cell = True
        elif cell.is_ghost_cell():
            raise MergeError(f"the GDS of {source.name} places {cell.name} but holds no layout for it")
        elif here is None or not same_shapes(here, cell):
            here = layout.create_cell(cell.name if here is None else f"{source.name}_{cell.name}")
            fill(here, cell)
        copies[cell.cell_index()] = here
        return here

    def fill(here, cell):
        here.copy_shapes(cell)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = counterpart(cell.layout().cell(instance.cell_index)).cell_index()
            here.insert(array, instance.prop_id)

    fill(target, source)


def merge(args):
    # Inputs
    inputs = [(args.def_file, "DEF"), (args.lyt, "technology")]
    inputs += [(path, "LEF") for path in args.lef] + [(path, "kit GDS") for path in args.gds]
    for path, what in inputs:
        check_readable(path, what)
    blocks = {}
    for entry in args.block:
        name, _, path = entry.partition("=")
        if not name or not path:
            raise MergeError(f"--block takes NAME=GDS, not {entry}")
        check_readable(path, f"GDS of {name}")
        blocks[name] = path
    abstract = re.compile(args.abstract) if args.abstract else None

    # Routed design
    options, layer_map = def_options(args.lyt, args.lef)
    layout = read_layout(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        raise MergeError(f"{args.def_file} holds no design {args.design}")
    check_layers(layout, layer_map)

    # Macro cells
    # The reader leaves a macro with a FOREIGN name as an empty ghost cell and draws
    # any other from its LEF. Both are emptied here and take their layout from a GDS.
    macros = lef_macros(args.lef)
    for cell in layout.each_cell():
        if cell.name in macros and cell.name != args.design:
            cell.clear()
            cell.ghost_cell = True
    kit = cell_layouts(args.gds, layout.dbu)

    # Hardened blocks
    for name, path in blocks.items():
        target = layout.cell(name)
        if target is None or not target.is_ghost_cell() or target.parent_cells() == 0:
            raise MergeError(f"{args.def_file} places no block {name}")
        block = read_layout(path)
        source = block.cell(name)
        if source is None or source.bbox().empty():
            raise MergeError(f"{path} has no cell {name} with shapes")
        if abs(block.dbu - layout.dbu) > 1e-9:
            raise MergeError(f"{path} has a unit of {block.dbu:g} um, and the DEF is read at {layout.dbu:g} um")
        target.ghost_cell = False
        graft(layout, target, source, kit)

    # Kit cells
    for cell in layout.each_cell():
        if cell.is_ghost_cell() and cell.name in kit:
            cell.copy_shapes(kit[cell.name][2])
            cell.ghost_cell = False

    # Abstracts and missing cells
    # A macro that the kit ships as a LEF alone stays an empty cell under its own
    # name, where the memory's layout goes at integration. Any other empty cell
    # is a cell that no input draws.
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if abstract and abstract.fullmatch(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
    if missing:
        raise MergeError(f"no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

    # One top cell
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        raise MergeError(f"the layout has the top cells {', '.join(tops)}, not {args.design} alone")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.write_context_info = False
    save.gds2_write_timestamps = False
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    partial = args.out + ".partial"
    layout.write(partial, save)
    os.replace(partial, args.out)


def cell_names(paths):
    return {cell.name for path in paths for cell in read_layout(path).each_cell()}


# Read-back summary
def summary(path, design, kit_names):
    layout = read_layout(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise MergeError(f"{path} reads back with the top cells {', '.join(tops)}")
    top = layout.cell(design)
    kinds = collections.Counter()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in kit_names:
            kinds["kit cells"] += 1
        elif cell.is_empty():
            kinds[f"empty ({cell.name})"] += 1
        elif cell.is_leaf():
            kinds["vias and other leaf cells"] += 1
        else:
            kinds[f"block {cell.name}"] += 1
    box = top.dbbox()
    print(f"{path}: top cell {design}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
    for kind, count in sorted(kinds.items()):
        print(f"  {kind}: {count}")
    layers = sorted((info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes()))
    print("  layers: " + " ".join(f"{layer}/{datatype}" for layer, datatype in layers))


def main():
    args = arguments()
    try:
        merge(args)
        summary(args.out, args.design, cell_names(args.gds))
    except MergeError as error:
        print(f"gds_merge: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
