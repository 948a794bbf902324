"""Abstract of ddr5_einj against its GDS: pins, obstructions and supply pins."""

import re
import subprocess
import sys

import klayout.db as db


def flow_settings():
    script = (
        "source flow/settings.tcl; source flow/settings_layout.tcl; "
        "puts $klayout_tech; puts $design; puts $supply_nets; puts $supply_pin_layer; puts $power_layers"
    )
    lines = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout.splitlines()
    return lines[0], lines[1], lines[2].split(), lines[3], lines[4].split()


def layer_map(tech_file):
    """Layer names to GDS layer and datatype, from the DEF reader's map of the platform."""
    text = open(tech_file).read()
    pairs = {}
    for block in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", block):
            pairs[name] = (int(layer), int(datatype))
    return pairs


class LefError(Exception):
    pass


def read_lef(path, dbu):
    """The one macro of a LEF abstract: size, pins by name and obstructions by layer, in GDS units."""

    def units(value):
        scaled = float(value) / dbu
        if abs(scaled - round(scaled)) > 1e-6:
            raise LefError(f"{value} is off the {dbu} um grid")
        return int(round(scaled))

    macro = {"size": None, "origin": (0, 0), "pins": {}, "obstructions": {}}
    state = ["top"]
    pin = None
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = state[-1]
        keyword = words[0]
        if where == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if keyword == "UNITS":
                state.append("units")
                continue
            if keyword == "MACRO":
                macro["name"] = words[1]
                state.append("macro")
                continue
            if words == ["END", "LIBRARY"]:
                continue
        elif where == "units":
            if keyword == "DATABASE":
                continue
            if words == ["END", "UNITS"]:
                state.pop()
                continue
        elif where == "macro":
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                continue
            if keyword == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (units(words[1]), units(words[3]))
                continue
            if keyword == "ORIGIN" and len(words) == 4:
                macro["origin"] = (units(words[1]), units(words[2]))
                continue
            if keyword == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": set()}
                macro["pins"][words[1]] = pin
                state.append("pin")
                continue
            if keyword == "OBS":
                state.append("obs")
                continue
            if keyword == "END" and words[1:] == [macro["name"]]:
                state.pop()
                continue
        elif where == "pin":
            if keyword in ("DIRECTION", "SHAPE"):
                continue
            if keyword == "USE":
                pin["use"] = words[1]
                continue
            if words == ["PORT"]:
                state.append("port")
                continue
            if keyword == "END" and words[1:] == [pin["name"]]:
                state.pop()
                continue
        elif where in ("port", "obs"):
            if keyword == "LAYER" and len(words) == 3:
                layer = words[1]
                continue
            if keyword == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                box = db.Box(*[units(value) for value in words[1:5]])
                if where == "port":
                    pin["shapes"].add((layer, box))
                else:
                    macro["obstructions"].setdefault(layer, db.Region()).insert(box)
                continue
            if words == ["END"]:
                state.pop()
                layer = None
                continue
        raise LefError(f"line {number} not understood: {line.strip()}")
    if state != ["top"] or macro["size"] is None:
        raise LefError("no complete MACRO")
    return macro


def box_of(shape):
    if shape.is_box():
        return shape.box
    polygon = shape.polygon
    if polygon is not None and polygon.is_box():
        return polygon.bbox()
    return None


def main(lef_file, gds_file):
    tech_file, design, supply_nets, supply_layer, power_layers = flow_settings()
    layers = layer_map(tech_file)
    metals = sorted((name for name in layers if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
    routing_metals = [name for name in metals if name not in power_layers]

    layout = db.Layout()
    layout.read(gds_file)
    top = layout.cell(design)
    if top is None:
        print(f"FAIL input: no cell {design} in {gds_file}")
        return 1
    try:
        macro = read_lef(lef_file, layout.dbu)
    except (LefError, OSError) as error:
        print(f"FAIL input: {lef_file}: {error}")
        return 1
    if macro["name"] != design:
        print(f"FAIL input: {lef_file} describes {macro['name']}, not {design}")
        return 1

    failures = 0

    def check(item, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        if not ok:
            failures += 1

    def index(name):
        return layout.find_layer(*layers[name])

    def named(shape):
        value = shape.property(1)
        return None if value is None else str(value)

    def microns(box):
        return f"({box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} {box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f})"

    # Outline
    die = db.Region(top.shapes(index("DIEAREA"))).bbox() if index("DIEAREA") is not None else db.Box()
    width, height = macro["size"]
    outline = db.Box(0, 0, width, height)
    check("outline", die == outline and macro["origin"] == (0, 0),
          f"LEF {microns(outline)}, GDS die area {microns(die)}")

    # Pin shapes of the GDS by net, and their labels
    gds_pins = {}
    labels = {}
    odd_shapes = 0
    for name in metals:
        pin_layer = index(f"{name}.PIN")
        if pin_layer is not None:
            for shape in top.shapes(pin_layer).each():
                box = box_of(shape)
                if box is None or named(shape) is None:
                    odd_shapes += 1
                    continue
                gds_pins.setdefault(named(shape), set()).add((name, box))
        label_layer = index(f"{name}.LABEL")
        if label_layer is not None:
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append((name, shape.text_pos))
    check("pins:shapes", odd_shapes == 0, f"{odd_shapes} GDS pin shapes that are not named rectangles")

    # Signal pins
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    gds_signals = {name: shapes for name, shapes in gds_pins.items() if name not in supply_nets}
    only_lef = sorted(set(lef_signals) - set(gds_signals))
    only_gds = sorted(set(gds_signals) - set(lef_signals))
    check("pins:names", not only_lef and not only_gds and lef_signals,
          f"{len(lef_signals)} in the LEF, {len(gds_signals)} in the GDS, "
          f"LEF only {only_lef[:4]}, GDS only {only_gds[:4]}")
    common = sorted(set(lef_signals) & set(gds_signals))
    wrong_layer = [name for name in common
                   if {layer for layer, _ in lef_signals[name]["shapes"]} != {layer for layer, _ in gds_signals[name]}]
    check("pins:layers", not wrong_layer,
          f"{len(common) - len(wrong_layer)} of {len(common)} on the same layers, differing {wrong_layer[:4]}")
    moved = [name for name in common if name not in wrong_layer and lef_signals[name]["shapes"] != gds_signals[name]]
    check("pins:positions", not moved,
          f"{len(common) - len(wrong_layer) - len(moved)} of {len(common)} at the same place, differing {moved[:4]}")
    unlabelled = [name for name in common
                  if not any(any(box.contains(position) for layer, box in gds_signals[name] if layer == label_layer)
                             for label_layer, position in labels.get(name, []))]
    check("pins:labels", not unlabelled, f"{len(common) - len(unlabelled)} of {len(common)} labelled on their shape, "
          f"without {unlabelled[:4]}")
    pin_layers = sorted({layer for pin in lef_signals.values() for layer, _ in pin["shapes"]})
    check("pins:routing_layers", set(pin_layers) <= set(routing_metals), f"signal pins on {pin_layers}")

    # Supply pins: the straps on the top layer, net by net
    for net in supply_nets:
        pin = macro["pins"].get(net)
        lef_shapes = pin["shapes"] if pin else set()
        gds_shapes = gds_pins.get(net, set())
        lef_layers = sorted({layer for layer, _ in lef_shapes})
        check(f"supply:{net}", pin is not None and lef_shapes == gds_shapes and lef_layers == [supply_layer],
              f"{len(lef_shapes)} LEF rectangles on {lef_layers}, {len(gds_shapes)} GDS pin rectangles, "
              f"{len(lef_shapes - gds_shapes)} LEF only, {len(gds_shapes - lef_shapes)} GDS only")

    # Metal on the power layers carries the supply alone and stands in no
    # cell but the vias, and the top layer is nothing but the supply pins
    for name in power_layers:
        nets = {}
        for shape in top.shapes(index(name)).each():
            nets.setdefault(named(shape), db.Region()).insert(shape.polygon)
        in_cells = sorted({cell.name for cell in layout.each_cell()
                           if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA")
                           and not cell.shapes(index(name)).is_empty()})
        others = sorted(str(net) for net in nets if net not in supply_nets)
        detail = f"nets {sorted(str(net) for net in nets)}, in cells {in_cells[:4]}"
        ok = not others and not in_cells and nets
        if name == supply_layer:
            pins = {net: db.Region() for net in supply_nets}
            for net in supply_nets:
                for layer, box in macro["pins"].get(net, {"shapes": set()})["shapes"]:
                    if layer == name:
                        pins[net].insert(box)
            outside = sum((region - pins.get(net, db.Region())).area() for net, region in nets.items())
            all_pins = db.Region()
            for region in pins.values():
                all_pins += region
            outside += (db.Region(top.begin_shapes_rec(index(name))) - all_pins).area()
            detail += f", {outside * layout.dbu ** 2:.3f} um2 outside the LEF supply pins"
            ok = ok and outside == 0
        check(f"supply:{name}", ok, detail)

    # Obstructions: every metal shape of the GDS lies under the LEF's
    # obstruction or its own pin, and the routing layers are closed over the core
    core = db.Box()
    for instance in top.each_inst():
        if not instance.cell.name.startswith("VIA"):
            core += instance.bbox()
    for name in metals:
        blocked = macro["obstructions"].get(name, db.Region())
        for pin in macro["pins"].values():
            for layer, box in pin["shapes"]:
                if layer == name:
                    blocked.insert(box)
        drawn = db.Region(top.begin_shapes_rec(index(name)))
        drawn.merged_semantics = False
        open_metal = drawn.not_inside(blocked)
        if not open_metal.is_empty():
            open_metal = open_metal - blocked
        detail = f"{open_metal.area() * layout.dbu ** 2:.3f} um2 of metal outside it"
        if not open_metal.is_empty():
            detail += f" within {microns(open_metal.bbox())}"
        ok = open_metal.is_empty()
        if name in routing_metals:
            open_core = db.Region(core) - blocked
            detail += f", {open_core.area() * layout.dbu ** 2:.3f} um2 of the core {microns(core)} open"
            ok = ok and open_core.is_empty()
        check(f"obstruction:{name}", ok, detail)

    if failures:
        print(f"abstract_check: {failures} failed")
        return 1
    print("abstract_check: all passed")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: abstract_check.py LEF GDS")
    sys.exit(main(sys.argv[1], sys.argv[2]))
