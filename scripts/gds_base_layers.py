#!/usr/bin/env python3
# Base layer comparison of two GDS files
# $PYTHON_EXE scripts/gds_base_layers.py --base A.gds --revision B.gds --top lfr_engine

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layer groups by the kit's layer names
BASE = {
    "nwell", "pwell", "dnwell", "pwelliso", "vhvi", "hvi", "diff", "tap", "fom",
    "psdm", "nsdm", "poly", "ldntm", "lvtn", "hvtp", "hvtr", "hvntm", "tunm",
    "licon1", "npc", "li1", "rpm", "urpm",
    "cfom", "cnwm", "cdnm", "clvtnm", "chvtpm", "chvtrm", "ctunm", "conom",
    "cnsdm", "cpsdm", "cntm", "chvntm", "cldntm", "clvom", "cp1m", "cnpc",
    "crpm", "clicm1", "cli1m",
}
UPPER = {
    "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5",
    "cctm1", "cmm1", "cviam", "cmm2", "cviam2", "cmm3", "cviam3", "cmm4",
    "cviam4", "cmm5", "capm", "capm2", "pad", "rdl",
}
MARKER = {
    "prBoundary", "boundary", "areaid", "text", "overlap", "target", "prune",
    "padCenter", "blanking",
}
LAYER_FILE = "sky130A/libs.tech/klayout/tech/sky130A.lyp"


Pair = collections.namedtuple(
    "Pair", "layout base_top revision_top base_only revision_only base_counts revision_counts threads tile")


class Failure(Exception):
    pass


def say(message):
    print(f"gds_base_layers: {message}", flush=True)


# Read the kit's layer names
def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in tree.getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name.split(" - ")[0].strip()
    if not names:
        raise Failure(f"no layers in {path}")
    return names


def group_of(name):
    stem = name.split(".")[0]
    for group, stems in (("base", BASE), ("upper", UPPER), ("marker", MARKER)):
        if stem in stems:
            return group
    return None


def read_gds(path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    return layout, top


def cell_texts(cell, layer):
    return sorted(str(shape.text) for shape in cell.shapes(layer).each(db.Shapes.STexts))


# Check that a revision cell draws exactly what the base cell draws
def same_cell(base, base_cell, revision, revision_cell, layer_map, cell_map):
    base_layers = {index for index in base.layer_indexes() if not base_cell.shapes(index).is_empty()}
    revision_layers = {index for index in revision.layer_indexes() if not revision_cell.shapes(index).is_empty()}
    if base_layers != {layer_map[index] for index in revision_layers}:
        return False
    for index in revision_layers:
        target = layer_map[index]
        if not (db.Region(base_cell.shapes(target)) ^ db.Region(revision_cell.shapes(index))).is_empty():
            return False
        if cell_texts(base_cell, target) != cell_texts(revision_cell, index):
            return False
    base_instances = sorted(str(instance.cell_inst) for instance in base_cell.each_inst())
    return base_instances == sorted(instance_key(instance, cell_map) for instance in revision_cell.each_inst())


def instance_key(instance, cell_map):
    array = instance.cell_inst.dup()
    array.cell_index = cell_map[array.cell_index]
    return str(array)


# Copy the revision into the base layout, sharing every cell that draws the same
def merge_revision(base, base_top, revision, revision_top):
    layer_map = {index: base.layer(revision.get_info(index)) for index in revision.layer_indexes()}
    cell_map = {}
    shared = 0
    called = set(revision_top.called_cells())
    for index in revision.each_cell_bottom_up():
        if index not in called:
            continue
        cell = revision.cell(index)
        match = base.cell(cell.name)
        if match is not None and match.cell_index() != base_top.cell_index():
            if same_cell(base, match, revision, cell, layer_map, cell_map):
                cell_map[index] = match.cell_index()
                shared += 1
                continue
        cell_map[index] = copy_cell(base, cell, layer_map, cell_map).cell_index()
    top = copy_cell(base, revision_top, layer_map, cell_map)
    return top, shared, len(called) - shared + 1


def copy_cell(base, cell, layer_map, cell_map):
    copy = base.create_cell("revision:" + cell.name)
    for index, target in layer_map.items():
        copy.shapes(target).insert(cell.shapes(index))
    for instance in cell.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cell_map[array.cell_index]
        copy.insert(array)
    return copy


# Put the instances that only one top holds in a cell of their own
def unique_instances(layout, counts, other_counts, name):
    holder = layout.create_cell(name)
    number = 0
    for array, count in (counts - other_counts).items():
        for _ in range(count):
            holder.insert(array)
            number += 1
    return holder, number


# Count shapes per layer as if flat
def flat_counts(layout, top, top_counts):
    weight = collections.Counter({top.cell_index(): 1})
    for array, count in top_counts.items():
        weight[array.cell_index] += count * array.size()
    called = set(top.called_cells())
    for index in layout.each_cell_top_down():
        if index not in called:
            continue
        for instance in layout.cell(index).each_inst():
            weight[instance.cell_index] += weight[index] * instance.cell_inst.size()
    counts = collections.Counter()
    for index, times in weight.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] += times * cell.shapes(layer).size()
    return counts


# XOR one layer, only where the two tops can differ
# Outside the top shapes and instances that only one side holds, both sides draw the same cells at the
# same places, so the flat XOR is computed inside that window only. A deep XOR over the whole chip takes
# minutes for each routing layer, the window takes seconds when few instances differ.
def xor_layer(pair, layer):
    layout = pair.layout
    window = db.Region(pair.base_top.shapes(layer)) ^ db.Region(pair.revision_top.shapes(layer))
    window += db.Region(pair.base_only.begin_shapes_rec(layer))
    window += db.Region(pair.revision_only.begin_shapes_rec(layer))
    window.merge()
    if window.is_empty():
        return 0.0, 0
    processor = db.TilingProcessor()
    processor.input("a", db.RecursiveShapeIterator(layout, pair.base_top, layer, window, False))
    processor.input("b", db.RecursiveShapeIterator(layout, pair.revision_top, layer, window, False))
    processor.input("w", window)
    processor.tile_size(pair.tile, pair.tile)
    processor.dbu = layout.dbu
    processor.threads = pair.threads
    result = db.Region()
    processor.output("x", result)
    processor.queue("_output(x, (a ^ b) & w)")
    processor.execute("base layer XOR")
    result.merge()
    return result.area() * layout.dbu * layout.dbu, result.count()


def flat_texts(layout, cell, layer, own_only):
    texts = collections.Counter()
    iterator = db.RecursiveShapeIterator(layout, cell, layer)
    iterator.shape_flags = db.Shapes.STexts
    if own_only:
        iterator.max_depth = 0
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


# Count labels that only one side places
def text_difference(pair, layer):
    layout = pair.layout
    base_texts = flat_texts(layout, pair.base_top, layer, True) + flat_texts(layout, pair.base_only, layer, False)
    revision_texts = (flat_texts(layout, pair.revision_top, layer, True)
                      + flat_texts(layout, pair.revision_only, layer, False))
    return sum(((base_texts - revision_texts) + (revision_texts - base_texts)).values())


# Compare one group of layers and print its table
def compare_group(pair, title, layers, labels):
    differing = []
    print(f"{title:<22} {'gds':>7} {'base shapes':>12} {'revision':>12} {'xor um2':>12} {'polygons':>9} {'labels':>7}  result")
    for name, info, index in sorted(layers, key=lambda item: (item[1].layer, item[1].datatype)):
        area, polygons = xor_layer(pair, index)
        texts = text_difference(pair, index) if labels else 0
        result = "same" if area == 0 and polygons == 0 and texts == 0 else "differs"
        if result != "same":
            labels_text = f", {texts} labels" if labels else ""
            differing.append(f"{name} (xor {area:.3f} um2 in {polygons} polygons{labels_text})")
        print(f"{name:<22} {info.layer:>4}/{info.datatype:<3}{pair.base_counts[index]:>12} {pair.revision_counts[index]:>12}"
              f" {area:>12.3f} {polygons:>9} {texts if labels else '-':>7}  {result}", flush=True)
    return differing


def compare(arguments):
    start = time.time()
    pdk = os.environ.get("PDK_ROOT")
    layer_file = arguments.layers or (os.path.join(pdk, LAYER_FILE) if pdk else None)
    if not layer_file:
        raise Failure("PDK_ROOT is not set and no --layers file is given")
    names = read_layer_names(layer_file)
    say(f"layer names from {layer_file} ({len(names)} layers)")

    # Read both files
    base, base_top = read_gds(arguments.base, arguments.top)
    revision, revision_top = read_gds(arguments.revision, arguments.top)
    if abs(base.dbu - revision.dbu) > 1e-12:
        raise Failure(f"database units differ: {base.dbu} and {revision.dbu}")
    say(f"read {arguments.base} and {arguments.revision} in {time.time() - start:.1f} s")

    # Share identical cells
    step = time.time()
    revision_top, shared, copied = merge_revision(base, base_top, revision, revision_top)
    base_instances = collections.Counter(instance.cell_inst for instance in base_top.each_inst())
    revision_instances = collections.Counter(instance.cell_inst for instance in revision_top.each_inst())
    base_only, base_only_count = unique_instances(base, base_instances, revision_instances, "xor:base_only")
    revision_only, revision_only_count = unique_instances(base, revision_instances, base_instances, "xor:revision_only")
    say(f"{shared} revision cells match base cells, {copied} differ or are new (the top included)")
    say(f"top instances only in the base {base_only_count}, only in the revision {revision_only_count}")
    base_counts = flat_counts(base, base_top, base_instances)
    revision_counts = flat_counts(base, revision_top, revision_instances)
    say(f"hierarchy compared in {time.time() - step:.1f} s")

    # Sort the layers that hold shapes into groups
    groups = {"base": [], "upper": [], "marker": []}
    unknown = []
    for index in base.layer_indexes():
        if base_counts[index] == 0 and revision_counts[index] == 0:
            continue
        info = base.get_info(index)
        name = names.get((info.layer, info.datatype))
        group = group_of(name) if name else None
        if group is None:
            unknown.append(f"{name or 'unnamed'} {info.layer}/{info.datatype}")
        else:
            groups[group].append((name, info, index))
    present = {(info.layer, info.datatype) for _, info, _ in groups["base"]}
    empty = [f"{name} {key[0]}/{key[1]}" for key, name in sorted(names.items())
             if group_of(name) == "base" and key not in present]

    # Compare the base layers
    step = time.time()
    pair = Pair(base, base_top, revision_top, base_only, revision_only, base_counts, revision_counts,
                arguments.threads, arguments.tile)
    failures = [f"base layer differs: {text}" for text in compare_group(pair, "base layer", groups["base"], True)]
    say(f"empty in both files: {', '.join(empty) if empty else 'none'}")
    say(f"base layers compared in {time.time() - step:.1f} s")

    # Report the upper layers for information
    step = time.time()
    differing = compare_group(pair, "upper layer", groups["upper"], False)
    say(f"upper layers compared in {time.time() - step:.1f} s")
    markers = ", ".join(f"{name} {info.layer}/{info.datatype}" for name, info, _ in groups["marker"])
    say(f"not compared, marker layers without a mask: {markers or 'none'}")
    say(f"upper layers that differ, which a metal-only revision may change: {'; '.join(differing) or 'none'}")
    say(f"run time {time.time() - start:.1f} s with {arguments.threads} threads")

    # Decide
    if unknown:
        failures.append(f"layers in no group of the layer names: {', '.join(unknown)}")
    if not groups["base"]:
        failures.append("every base layer is empty in both files, so nothing was compared")
    return failures, len(groups["base"])


def main():
    parser = argparse.ArgumentParser(description="Check that two GDS files draw the same layers below mcon")
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", help="KLayout layer properties of the kit (default from PDK_ROOT)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    arguments = parser.parse_args()
    try:
        failures, compared = compare(arguments)
    except Failure as error:
        say(f"ERROR {error}")
        return 2
    except Exception as error:
        say(f"ERROR {type(error).__name__}: {error}")
        return 2
    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        return 1
    say(f"PASS {compared} base layers identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
