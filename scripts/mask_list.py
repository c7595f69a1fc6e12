#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mask_list.py
# Layers that differ between two releases' merged GDS
# -----------------------------------------------------------------------------

import argparse
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

# Layers that a metal-only change may alter, by the kit's layer names
METAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1",
                "Via1", "Via2", "Via3", "Via4", "TopVia1")
METAL_PURPOSES = ("drawing", "pin", "text")


class MaskError(Exception):
    pass


def kit_layer_names(lyp):
    """Names of the kit's layers by "layer/datatype", from its layer properties."""
    names = {}
    for properties in ElementTree.parse(lyp).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source:
            names[source.split("@")[0].strip()] = name.strip()
    if not names:
        raise MaskError(f"{lyp}: no named layers")
    return names


def may_differ(name):
    stem, _, purpose = name.partition(".")
    return stem in METAL_LAYERS and purpose in METAL_PURPOSES


class Side:
    """One release's layout with its cells by name and its layers by
    (layer, datatype)."""

    def __init__(self, path):
        if not Path(path).is_file():
            raise MaskError(f"{path}: missing")
        self.path = path
        self.layout = db.Layout()
        self.layout.read(str(path))
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise MaskError(f"{path}: {len(tops)} top cells")
        self.top = tops[0]
        self.names = {cell.cell_index(): cell.name for cell in self.layout.each_cell()}
        self.layers = {}

    def index(self, key):
        """Layer index of (layer, datatype), made empty where the layout has
        none, so that both sides have every layer."""
        if key not in self.layers:
            self.layers[key] = self.layout.layer(db.LayerInfo(*key))
        return self.layers[key]

    def layer_keys(self):
        keys = set()
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            keys.add((info.layer, info.datatype))
        return keys

    def cell(self, name):
        return self.layout.cell(name)

    def instance_key(self, instance):
        """Master name with placement, array and magnification, independent
        of the layout's cell indices."""
        array = instance.cell_inst
        return self.names[array.cell_index], str(array).split(" ", 1)[1]


def own_texts(cell, index):
    return Counter(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))


def text_marks(texts, side_index, cell):
    """Small boxes at the texts of a cell that the other side lacks."""
    marks = db.Region()
    for shape in cell.shapes(side_index).each(db.Shapes.STexts):
        if str(shape.text) in texts:
            marks.insert(shape.bbox().enlarged(1, 1))
    return marks


class Comparison:
    """Regions of each cell, in its own coordinates, outside which its two
    sides are the same when flattened, layer by layer. A cell that is the
    same on both sides has none."""

    def __init__(self, base, change, keys):
        self.base = base
        self.change = change
        self.keys = sorted(keys)
        self.regions = {}
        self.moved = Counter()

    def cell_regions(self, name):
        if name in self.regions:
            return self.regions[name]
        base_cell = self.base.cell(name)
        change_cell = self.change.cell(name)
        regions = defaultdict(db.Region)

        # Own shapes and texts
        for key in self.keys:
            base_shapes = base_cell.shapes(self.base.index(key))
            change_shapes = change_cell.shapes(self.change.index(key))
            if base_shapes.is_empty() and change_shapes.is_empty():
                continue
            xor = db.Region(base_shapes) ^ db.Region(change_shapes)
            if not xor.is_empty():
                regions[key] += xor
            base_texts = own_texts(base_cell, self.base.index(key))
            change_texts = own_texts(change_cell, self.change.index(key))
            if base_texts != change_texts:
                regions[key] += text_marks(base_texts - change_texts, self.base.index(key), base_cell)
                regions[key] += text_marks(change_texts - base_texts, self.change.index(key), change_cell)

        # Instances placed on one side only
        base_keys = [self.base.instance_key(instance) for instance in base_cell.each_inst()]
        change_keys = [self.change.instance_key(instance) for instance in change_cell.each_inst()]
        base_instances = Counter(base_keys)
        change_instances = Counter(change_keys)
        for side, keys, only in ((self.base, base_keys, base_instances - change_instances),
                                 (self.change, change_keys, change_instances - base_instances)):
            if not only:
                continue
            for instance, key in zip(side.cell(name).each_inst(), keys):
                if only[key] <= 0:
                    continue
                only[key] -= 1
                if name == side.top.name:
                    self.moved[(side is self.base, key[0])] += 1
                for layer in self.keys:
                    box = instance.cell_inst.bbox_per_layer(side.layout, side.index(layer))
                    # One unit more, so that texts on the box's edge stay inside
                    if not box.empty():
                        regions[layer].insert(box.enlarged(1, 1))

        # Masters that differ, at every placement of the base. Those placed
        # on one side only are covered twice, which does no harm.
        masters = {key[0] for key in base_instances} & {key[0] for key in change_instances}
        changed = {master for master in masters if self.cell_regions(master)}
        if changed:
            for instance in base_cell.each_inst():
                master = self.base.names[instance.cell_inst.cell_index]
                if master not in changed:
                    continue
                for layer, region in self.cell_regions(master).items():
                    for transformation in instance.cell_inst.each_cplx_trans():
                        regions[layer] += region.transformed(transformation)

        self.regions[name] = {key: region.merged() for key, region in regions.items() if not region.is_empty()}
        return self.regions[name]

    def layer_difference(self, key, region):
        """Polygons and area of the flattened XOR within the region, and the
        texts that differ there."""
        flat = []
        texts = []
        for side in (self.base, self.change):
            shapes = db.RecursiveShapeIterator(side.layout, side.top, side.index(key), region, True)
            flat.append(db.Region(shapes) & region)
            shapes = db.RecursiveShapeIterator(side.layout, side.top, side.index(key), region, False)
            texts.append(Counter(str(text) for text in db.Texts(shapes).interacting(region).each()))
        xor = flat[0] ^ flat[1]
        text_count = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        return xor.count(), xor.area(), text_count


def parse_arguments():
    parser = argparse.ArgumentParser(description="Lists the layers that differ between two GDS files.")
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--change", required=True, help="GDS of the changed layout")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties")
    parser.add_argument("--out", required=True, help="folder for mask_list.tsv and mask_list.txt")
    return parser.parse_args()


def main():
    args = parse_arguments()
    start = time.monotonic()
    try:
        names = kit_layer_names(args.lyp)
        base = Side(args.base)
        change = Side(args.change)
        if base.top.name != change.top.name:
            raise MaskError(f"top cells differ: {base.top.name} and {change.top.name}")
    except (MaskError, OSError, RuntimeError, ElementTree.ParseError) as error:
        sys.exit(f"mask_list: {error}")
    read_seconds = time.monotonic() - start

    # Cells bottom-up, so that each master is compared before its users
    comparison = Comparison(base, change, base.layer_keys() | change.layer_keys())
    common = 0
    for index in base.layout.each_cell_bottom_up():
        name = base.names[index]
        if change.layout.has_cell(name):
            comparison.cell_regions(name)
            common += 1
    differing_cells = sorted(name for name, regions in comparison.regions.items() if regions)
    base_cells = {cell.name for cell in base.layout.each_cell()}
    change_cells = {cell.name for cell in change.layout.each_cell()}

    rows = []
    for key, region in sorted(comparison.regions[base.top.name].items()):
        polygons, area, texts = comparison.layer_difference(key, region)
        if polygons == 0 and texts == 0:
            continue
        source = f"{key[0]}/{key[1]}"
        name = names.get(source, source)
        rows.append((name, source, polygons, area * base.layout.dbu ** 2, texts, may_differ(name)))
    seconds = time.monotonic() - start

    # Mask list
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    table = ["layer\tgds\txor_polygons\txor_area_um2\ttexts\tallowed"]
    for name, source, polygons, area, texts, allowed in rows:
        table.append(f"{name}\t{source}\t{polygons}\t{area:.3f}\t{texts}\t{'yes' if allowed else 'no'}")
    (out / "mask_list.tsv").write_text("\n".join(table) + "\n")

    # Summary
    failed = [row for row in rows if not row[5]]
    lines = [f"base    {args.base}", f"change  {args.change}", f"top     {base.top.name}", ""]
    lines.append(f"{len(rows)} layers differ, {len(failed)} of them outside Metal1 to TopMetal1 and Via1 to TopVia1")
    for name, source, polygons, area, texts, allowed in rows:
        lines.append(f"  {name:<20} {source:<7} {polygons:>8} polygons {area:>12.3f} um2 "
                     f"{texts:>5} texts  {'' if allowed else 'FAIL'}")
    lines.append("")
    lines.append(f"cells: {common} on both sides, {len(base_cells - change_cells)} in the base only, "
                 f"{len(change_cells - base_cells)} in the change only")
    lines.append(f"cells that differ: {' '.join(differing_cells) or 'none'}")
    for (in_base, master), count in sorted(comparison.moved.items()):
        lines.append(f"  {count:>7} placements of {master} in the {'base' if in_base else 'change'} only")
    lines.append("compared: every layer's shapes, merged and flattened, and its texts; "
                 "not compared: properties, cell names and hierarchy")
    lines.append(f"time: {seconds:.1f} s, {read_seconds:.1f} s of it reading")
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"mask list: {verdict}")
    (out / "mask_list.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
