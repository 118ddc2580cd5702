import argparse
import re
import sys
import time
from collections import Counter

import klayout.db as db

# sky130 layers by name, as drawing datatypes
LAYERS = {
    "nwell": (64, 20),
    "diff": (65, 20),
    "tap": (65, 44),
    "poly": (66, 20),
    "licon1": (66, 44),
    "li1": (67, 20),
    "mcon": (67, 44),
    "met1": (68, 20),
    "via": (68, 44),
    "met2": (69, 20),
    "via2": (69, 44),
    "met3": (70, 20),
    "via3": (70, 44),
    "met4": (71, 20),
    "via4": (71, 44),
    "met5": (72, 20),
    "nsdm": (93, 44),
    "psdm": (94, 20),
    "npc": (95, 20),
}
PIN = 16
LABEL = 5


def stop(text):
    print(f"gds layers: {text}", file=sys.stderr)
    sys.exit(2)


class Gds:
    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            stop(f"{path} has {len(tops)} top cells, not one")
        self.top = tops[0]
        self.layers = {(self.layout.get_info(index).layer, self.layout.get_info(index).datatype): index
                       for index in self.layout.layer_indexes()}
        self.names = [self.layout.cell_name(index) for index in range(self.layout.cells())]

    def instance_keys(self, cell):
        keys = []
        for instance in cell.each_inst():
            index, rest = str(instance.cell_inst).split(" ", 1)
            keys.append(self.names[int(index[1:])] + " " + rest)
        return keys

    def own_region(self, cell, key):
        if key not in self.layers:
            return db.Region()
        return db.Region(cell.shapes(self.layers[key]))

    def own_texts(self, cell, key):
        if key not in self.layers:
            return Counter()
        return Counter(str(shape.text) for shape in cell.shapes(self.layers[key]).each(db.Shapes.STexts))

    def flat_region(self, keys, places):
        region = db.Region()
        for key in keys:
            if key in self.layers:
                region += db.Region(db.RecursiveShapeIterator(self.layout, self.top, self.layers[key], places, False))
        return region & places


def cell_differs(base, eco, name, keys):
    base_cell = base.layout.cell(name)
    eco_cell = eco.layout.cell(name)
    for key in keys:
        if not (base.own_region(base_cell, key) ^ eco.own_region(eco_cell, key)).is_empty():
            return True
        if base.own_texts(base_cell, key) != eco.own_texts(eco_cell, key):
            return True
    return Counter(base.instance_keys(base_cell)) != Counter(eco.instance_keys(eco_cell))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the layout that the change starts from")
    parser.add_argument("eco", help="GDS of the changed layout")
    parser.add_argument("--kept", nargs="*", default=[], help="layers that must not differ, by name or as layer/datatype")
    args = parser.parse_args()
    started = time.time()

    kept = set()
    for entry in args.kept:
        if entry in LAYERS:
            kept.add(LAYERS[entry])
        elif re.fullmatch(r"\d+/\d+", entry):
            kept.add(tuple(int(part) for part in entry.split("/")))
        else:
            stop(f"unknown layer {entry}")

    base = Gds(args.base)
    eco = Gds(args.eco)
    if abs(base.layout.dbu - eco.layout.dbu) > 1e-9:
        stop(f"database units differ, {base.layout.dbu} and {eco.layout.dbu} um")
    area_unit = base.layout.dbu ** 2
    for side in (base, eco):
        print(f"gds layers: {side.path}, top {side.top.name}, {side.layout.cells()} cells")
    keys = sorted(set(base.layers) | set(eco.layers))
    for key in sorted(kept):
        if key not in keys:
            stop(f"kept layer {key[0]}/{key[1]} is in neither GDS")

    # cells below the top, by name
    base_names = set(base.names) - {base.top.name}
    eco_names = set(eco.names) - {eco.top.name}
    for side, names in ((base, base_names - eco_names), (eco, eco_names - base_names)):
        if names:
            print(f"gds layers: {len(names)} cells only in {side.path}: {' '.join(sorted(names)[:20])}")
    changed = {name for name in base_names & eco_names if cell_differs(base, eco, name, keys)}
    if changed:
        print(f"gds layers: {len(changed)} cells changed: {' '.join(sorted(changed)[:20])}")

    # A cell with a changed cell below it changes too.
    for index in base.layout.each_cell_bottom_up():
        cell = base.layout.cell(index)
        if any(base.names[child] in changed or base.names[child] not in eco_names for child in cell.each_child_cell()):
            changed.add(cell.name)

    # Places of the differences: the instances of the top that the other GDS
    # lacks or whose cell changed, and the top's own shapes that differ.
    places = db.Region()
    base_keys = base.instance_keys(base.top)
    eco_keys = eco.instance_keys(eco.top)
    for side, keys_here, keys_there in ((base, base_keys, eco_keys), (eco, eco_keys, base_keys)):
        here = Counter(keys_here)
        there = Counter(keys_there)
        unmatched = {key for key in here if here[key] != there.get(key, 0)}
        if not unmatched and not any(side.names[child] in changed for child in side.top.each_child_cell()):
            continue
        count = 0
        for instance, key in zip(side.top.each_inst(), keys_here):
            if key in unmatched or key.split(" ", 1)[0] in changed:
                places.insert(instance.bbox())
                count += key in unmatched
        if count:
            print(f"gds layers: {count} instances of the top in {side.path} have no match in the other GDS")
    own_differs = []
    for key in keys:
        difference = base.own_region(base.top, key) ^ eco.own_region(eco.top, key)
        if not difference.is_empty():
            own_differs.append(f"{key[0]}/{key[1]}")
            places += difference
    if own_differs:
        print(f"gds layers: the top's own shapes differ on {' '.join(own_differs)}")

    # Labels make no mask. They are compared on the top, where the block's
    # pins are named, and listed without failing.
    for key in keys:
        if key[1] != LABEL:
            continue
        base_texts = base.own_texts(base.top, key)
        eco_texts = eco.own_texts(eco.top, key)
        if base_texts != eco_texts:
            print(f"gds layers: labels on {key[0]}/{key[1]} differ, {sum((base_texts - eco_texts).values())} only in "
                  f"{base.path} and {sum((eco_texts - base_texts).values())} only in {eco.path}, no mask")

    # A named layer's pin shapes are drawn on its mask, so they count with
    # its drawing datatype. Every other layer and datatype stands alone.
    masks = []
    grouped = set()
    for name, key in LAYERS.items():
        members = [key, (key[0], PIN)] if key[1] == 20 else [key]
        members = [member for member in members if member in keys]
        if members:
            masks.append((name, members))
            grouped.update(members)
    masks += [(f"{key[0]}/{key[1]}", [key]) for key in keys if key not in grouped]

    # every mask flat at the places, each a box
    boxes = db.Region()
    for polygon in places.merged().each():
        boxes.insert(polygon.bbox())
    places = boxes.merged()
    print(f"gds layers: {places.count()} places compared flat, {places.area() * area_unit:.3f} um2")
    differing = []
    failures = []
    for name, members in masks:
        if places.is_empty():
            break
        difference = (base.flat_region(members, places) ^ eco.flat_region(members, places)).merged()
        if difference.is_empty():
            continue
        datatypes = "+".join(f"{member[0]}/{member[1]}" for member in members)
        text = f"{difference.count()} polygons, {difference.area() * area_unit:.3f} um2"
        held = bool(kept & set(members))
        print(f"gds layers: {name} ({datatypes}) differs, {text}{', kept by the plan' if held else ''}")
        differing.append(name)
        if held:
            failures.append(f"{name} ({datatypes}) differs, {text}")
            for polygon in list(difference.each())[:10]:
                box = polygon.bbox()
                print(f"gds layers: {name} differs at ({box.left * base.layout.dbu:.3f}, {box.bottom * base.layout.dbu:.3f})"
                      f" to ({box.right * base.layout.dbu:.3f}, {box.top * base.layout.dbu:.3f})")

    print(f"gds layers: mask list: {' '.join(differing) if differing else 'no layer differs'}")
    print(f"gds layers: {time.time() - started:.0f} s")
    for failure in failures:
        print(f"gds layers: FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
