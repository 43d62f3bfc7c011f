import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("ingress", re.compile(r"^ingress\."), "#f28e2b"),
    ("router", re.compile(r"^router\."), "#d62728"),
    ("lane 0", re.compile(r"^lanes\[0\]\."), "#4e79a7"),
    ("lane 1", re.compile(r"^lanes\[1\]\."), "#59a14f"),
    ("lane 2", re.compile(r"^lanes\[2\]\."), "#b07aa1"),
    ("lane 3", re.compile(r"^lanes\[3\]\."), "#76b7b2"),
    ("dwell", re.compile(r"^dwell\."), "#edc948"),
    ("configuration", re.compile(r"^configuration\."), "#9c755f"),
    ("plan store", re.compile(r"^plan_store\."), "#ff9da7"),
    ("time sync and resets", re.compile(r"^(time_sync|sample_reset|ref_reset)\."), "#17becf"),
]
TREES = ("clock and scan-enable buffers", re.compile(r"^scan_(en|mode)_tree_"), "#c0c0c0")
UNASSIGNED = ("unassigned", None, "#e8e8e8")
UNIT_NAMES = [label for label, _, _ in UNITS]
MACRO_ROLES = [
    (re.compile(r"u_delay_line\."), "delay line"),
    (re.compile(r"u_coef_fetch\."), "coefficients"),
    (re.compile(r"^plan_store\."), "hop plan"),
]
CLOCK = "clk_sample"
BRANCH_LOADS = 128

WIDTH_PIXELS = 900
MARGIN = 20.0
TEXT_HEIGHT = 30.0
TRUNK_WIDTH = 12.0
BRANCH_WIDTH = 3.0
MACRO_COLOR = "#808080"
TEXT_COLOR = "#303030"
CLOCK_COLOR = "#000000"


def read_data(path):
    instances = {}
    nets = {}
    wires = collections.defaultdict(list)
    with open(path) as data:
        for line in data:
            fields = line.split()
            if fields[0] == "units":
                units = float(fields[1])
            elif fields[0] == "die":
                die = db.DBox(*(float(value) / units for value in fields[1:5]))
            elif fields[0] == "inst":
                identifier, name, block = fields[1:4]
                box = db.DBox(*(float(value) / units for value in fields[4:8]))
                instances[identifier] = (name.replace("\\", ""), block == "1", box)
            elif fields[0] == "net":
                name, kind, rule, driver = fields[1:5]
                nets[name] = (kind, rule, driver, fields[5:])
            elif fields[0] == "wire":
                x0, y0, x1, y1 = (float(value) / units for value in fields[2:6])
                wires[fields[1]].append((db.DPoint(x0, y0), db.DPoint(x1, y1)))
    return die, instances, nets, wires


def vote(identifiers, labels, choices):
    votes = collections.Counter(labels[identifier] for identifier in identifiers if labels.get(identifier) in choices)
    if not votes:
        return None
    return max(votes, key=lambda label: (votes[label], -choices.index(label)))


def assign_units(instances, nets):
    labels = {}
    fanout = collections.defaultdict(list)
    input_neighbours = collections.defaultdict(list)
    tree_drivers = set()
    for kind, _, driver, sinks in nets.values():
        if kind == "CLOCK":
            if driver != "-":
                tree_drivers.add(driver)
            continue
        if driver != "-":
            fanout[driver].extend(sinks)
        for sink in sinks:
            input_neighbours[sink].extend([driver] + sinks)

    # named cells and macros by hierarchy, then the clock and scan-enable trees
    for identifier, (name, _, _) in instances.items():
        for label, pattern, _ in UNITS:
            if pattern.search(name):
                labels[identifier] = label
                break
        else:
            if identifier in tree_drivers or TREES[1].search(name):
                labels[identifier] = TREES[0]

    # unnamed logic and repair buffers go to the unit of the cells they drive, else to that of the
    # cells on their input nets. That places the antenna diodes too, and a diode on the scan-enable
    # tree's own nets joins that tree.
    pending = {identifier for identifier, (_, block, _) in instances.items() if not block and identifier not in labels}
    stages = [(fanout, UNIT_NAMES), (input_neighbours, UNIT_NAMES), (input_neighbours, UNIT_NAMES + [TREES[0]])]
    for neighbours, choices in stages:
        while pending:
            found = {}
            for identifier in pending:
                label = vote(neighbours[identifier], labels, choices)
                if label:
                    found[identifier] = label
            if not found:
                break
            labels.update(found)
            pending -= found.keys()
    for identifier in pending:
        labels[identifier] = UNASSIGNED[0]
    return labels


def clock_loads(nets):
    drives = {driver: name for name, (kind, _, driver, _) in nets.items() if kind == "CLOCK" and driver != "-"}
    order = [CLOCK]
    for name in order:
        order += [drives[sink] for sink in nets[name][3] if sink in drives]
    loads = {}
    for name in reversed(order):
        loads[name] = sum(loads[drives[sink]] if sink in drives else 1 for sink in nets[name][3])
    return loads


def macro_label(name):
    role = next((role for pattern, role in MACRO_ROLES if pattern.search(name)), "macro")
    lane = re.match(r"lanes\[(\d+)\]", name)
    bank = re.search(r"macros\[(\d+)\]\.(\w+)\.", name)
    if lane:
        return [role, f"lane {lane.group(1)}"]
    if bank:
        return [role, f"bank {bank.group(1)} {bank.group(2)}"]
    return [role]


def text(words, height):
    generator = db.TextGenerator.default_generator()
    return generator.text(words, 0.001, height / generator.dheight())


def insert_centered(shapes, lines, centre, height):
    spacing = 1.3 * height
    top = centre.y + spacing * (len(lines) - 1) / 2
    for index, words in enumerate(lines):
        region = text(words, height)
        box = region.bbox()
        x = round(centre.x * 1000) - box.center().x
        y = round((top - index * spacing) * 1000) - box.center().y
        shapes.insert(region.moved(x, y))


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: unit_picture.py LAYOUT.txt OUT.png")
    data_path, png_path = sys.argv[1:]
    die, instances, nets, wires = read_data(data_path)
    if CLOCK not in nets:
        raise SystemExit(f"unit_picture: no net {CLOCK} in {data_path}")
    labels = assign_units(instances, nets)
    loads = clock_loads(nets)

    groups = UNITS + [TREES]
    counts = collections.Counter(labels.values())
    if counts[UNASSIGNED[0]]:
        groups.append(UNASSIGNED)
    for label, _, _ in groups:
        print(f"unit_picture: {label} {counts[label]} cells")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {label: layout.layer(index + 1, 0) for index, (label, _, _) in enumerate(groups)}
    macro_layer = layout.layer(100, 0)
    clock_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    outline_layer = layout.layer(103, 0)
    top.shapes(outline_layer).insert(die)

    # cells and macros
    for identifier, (name, block, box) in instances.items():
        if block:
            top.shapes(macro_layer).insert(box)
            insert_centered(top.shapes(text_layer), macro_label(name), box.center(), TEXT_HEIGHT)
        else:
            top.shapes(layers[labels[identifier]]).insert(box)

    # clock trunk and upper branches
    # the trunk nets are the ones with the wide routing rule, and a branch is a net of the tree below
    # them that clocks at least BRANCH_LOADS registers and macro pins
    for name, load in loads.items():
        if load < BRANCH_LOADS:
            continue
        width = TRUNK_WIDTH if nets[name][1] == "wide" else BRANCH_WIDTH
        for start, end in wires.get(name, []):
            top.shapes(clock_layer).insert(db.DPath([start, end], width, width / 2, width / 2))

    # legend below the die
    swatch = TEXT_HEIGHT
    gap = 0.4 * swatch
    entries = [(label, layers[label], None) for label, _, _ in groups]
    entries += [("clock trunk", clock_layer, TRUNK_WIDTH), ("clock branches", clock_layer, BRANCH_WIDTH)]
    x = die.left
    y = die.bottom - MARGIN - 1.5 * swatch
    for label, layer, line in entries:
        label_width = text(label, TEXT_HEIGHT).bbox().width() / 1000
        width = swatch + gap + label_width
        if x + width > die.right:
            x = die.left
            y -= 1.8 * swatch
        if line:
            middle = y + swatch / 2
            top.shapes(layer).insert(db.DPath([db.DPoint(x, middle), db.DPoint(x + swatch, middle)], line))
        else:
            top.shapes(layer).insert(db.DBox(x, y, x + swatch, y + swatch))
        insert_centered(top.shapes(text_layer), [label], db.DPoint(x + width - label_width / 2, y + swatch / 2), TEXT_HEIGHT)
        x += width + 0.8 * swatch
    picture = db.DBox(die.left, y, die.right, die.top).enlarged(MARGIN, MARGIN)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    # the layers last in the list are drawn on top
    styles = [(layers[label], color, color, 0, 0) for label, _, color in groups]
    styles += [(macro_layer, "#ffffff", MACRO_COLOR, 0, 2)]
    styles += [(clock_layer, CLOCK_COLOR, CLOCK_COLOR, 0, 0)]
    styles += [(text_layer, TEXT_COLOR, TEXT_COLOR, 0, 0)]
    styles += [(outline_layer, "#000000", "#000000", 1, 2)]
    for layer, fill, frame, dither, line in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = dither
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(picture)
    height = round(WIDTH_PIXELS * picture.height() / picture.width())
    view.save_image_with_options(png_path, WIDTH_PIXELS, height, 0, 3, 0, picture, False)


if __name__ == "__main__":
    main()
