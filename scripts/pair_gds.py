import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    return names


def read_libraries(paths, dbu):
    sources = {}
    for path in paths:
        library = db.Layout()
        library.read(path)
        if abs(library.dbu - dbu) > 1e-12:
            sys.exit(f"GDS: {path} has a database unit of {library.dbu} um, the DEF's is {dbu} um")
        for cell in library.each_cell():
            sources.setdefault(cell.name, (library, cell.cell_index()))
    return sources


def outline(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        layer_shapes = cell.shapes(index)
        if not layer_shapes.is_empty():
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = (layer_shapes.size(), cell.bbox(index).to_s())
    return shapes, cell.child_instances()


class Merge:
    def __init__(self, layout, sources, abstracts):
        self.layout = layout
        self.sources = sources
        self.abstracts = abstracts
        self.done = {}
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers.setdefault((info.layer, info.datatype), index)

    def layer(self, info):
        key = (info.layer, info.datatype)
        if key not in self.layers:
            self.layers[key] = self.layout.layer(info.layer, info.datatype)
        return self.layers[key]

    def take(self, name):
        if name in self.done:
            return self.done[name]
        library, index = self.sources[name]
        source = library.cell(index)
        target = self.layout.cell(name)
        if target is None:
            target = self.layout.create_cell(name)
        else:
            # A via that the DEF made may share its name with one inside the
            # block; the name gives its geometry, so both must be alike.
            if name not in self.abstracts and outline(library, source) != outline(self.layout, target):
                sys.exit(f"GDS: {name} in the DEF differs from the cell of that name in a GDS library")
            target.clear()
        self.done[name] = target.cell_index()

        # SHAPES
        for layer in library.layer_indexes():
            shapes = source.shapes(layer)
            if not shapes.is_empty():
                target.shapes(self.layer(library.get_info(layer))).insert(shapes)

        # SUBCELLS
        for inst in source.each_inst():
            child = self.take(library.cell(inst.cell_index).name)
            array = inst.cell_inst.dup()
            array.cell_index = child
            target.insert(array)
        return self.done[name]


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, each placed cell taken from its GDS library.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="earlier files win a name")
    parser.add_argument("--abstract", nargs="*", default=[],
                        help="macros that may keep their LEF view where no GDS has them")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.lyt] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"GDS: {path} is missing")

    # DEF WITH LEF VIEWS
    # The technology supplies the layer map; its LEF list is replaced, because
    # it names paths from the flow's working folder. The reader takes a
    # relative LEF path from the DEF's folder and skips a missing one, so the
    # paths are made absolute.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELLS FROM THEIR LIBRARIES
    # Only LEF macros are replaced; the vias that the DEF made stay as made.
    macros = lef_macros(args.lef[1:])
    sources = read_libraries(args.gds, layout.dbu)
    placed = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst()} & macros)
    merge = Merge(layout, sources, set(placed))
    missing = []
    for name in placed:
        if name in sources:
            merge.take(name)
        elif not any(fnmatch.fnmatchcase(name, pattern) for pattern in args.abstract):
            missing.append(name)
    if missing:
        sys.exit("GDS: no layout for " + ", ".join(missing))

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(args.output, save)

    counts = {}
    for cell in layout.each_cell():
        kind = "from GDS" if cell.name in merge.done else "from LEF or DEF"
        counts[kind] = counts.get(kind, 0) + 1
    print(f"GDS: {args.output}, top {top.name}, "
          + ", ".join(f"{count} cells {kind}" for kind, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
