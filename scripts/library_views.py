import argparse
import difflib
import os
import re
import statistics
import struct
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

STDCELL_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
SRAM_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C")
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
KIT_ONLY_SRAMS = ("RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
EXAMPLE_CELLS = ("sg13g2_inv_1", "sg13g2_dfrbpq_1")
LISTED_ATTRIBUTES = ("cell area", "pin capacitance", "pin rise_capacitance", "pin fall_capacitance",
                     "pin max_transition", "pin max_capacitance")
SHOWN = 3


class ParseError(Exception):
    pass


def fail(message):
    print(f"library_views: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def canonical(text):
    words = []
    for word in text.split():
        try:
            words.append(format(float(word), ".12g"))
        except ValueError:
            words.append(word)
    return " ".join(words)


def relative(old, new):
    if old == new:
        return 0.0
    if old == 0:
        return float("inf")
    return abs(new - old) / abs(old)


def percent(value):
    if value == float("inf"):
        return "inf"
    if value >= 10:
        return f"a factor of {value + 1:.3g}"
    return f"{100 * value:.3g}%"


def wrapped(prefix, items, width=100):
    lines, line = [], prefix
    for item in items:
        if len(line) + len(item) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = " " * len(prefix)
        line += item + " "
    lines.append(line.rstrip())
    return lines


def clip(text, size=70):
    return text if len(text) <= size else text[:size - 3] + "..."


# lef

LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "PIN", "PORT", "OBS", "SITE", "UNITS",
              "PROPERTYDEFINITIONS", "NONDEFAULTRULE"}


class Block:
    def __init__(self, kind, name, header):
        self.kind = kind
        self.name = name
        self.header = header
        self.statements = []
        self.children = []


def read_lef(path):
    root = Block("LIBRARY", "", "")
    stack = [root]
    comments = []
    pending = ""
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line, _, comment = raw.partition("#")
            if comment.strip(" #\n"):
                comments.append(" ".join(comment.split()))
            words = line.split()
            if not words:
                continue
            keyword = words[0].upper()
            if not pending and keyword == "END":
                if len(stack) == 1 and words[1:] == ["LIBRARY"]:
                    break
                if len(stack) == 1:
                    raise ParseError(f"{path}:{number}: END without a block")
                block = stack.pop()
                if block.name and block.kind not in ("PORT", "OBS") and words[1:2] != [block.name]:
                    raise ParseError(f"{path}:{number}: END {' '.join(words[1:])} closes {block.kind} {block.name}")
                continue
            if not pending and keyword in LEF_BLOCKS and ";" not in line:
                block = Block(keyword, words[1] if len(words) > 1 else "", " ".join(words[2:]))
                stack[-1].children.append(block)
                stack.append(block)
                continue
            pending = (pending + " " + line).strip()
            while ";" in pending:
                statement, _, pending = pending.partition(";")
                stack[-1].statements.append(" ".join(statement.split()))
                pending = pending.strip()
    if len(stack) != 1 or pending:
        raise ParseError(f"{path}: ends inside {stack[-1].kind} {stack[-1].name}")
    return root, comments


def first_word(statement):
    return statement.split()[0].upper() if statement else ""


def layered(statements):
    layer = ""
    tagged = []
    for statement in statements:
        if first_word(statement) == "LAYER":
            layer = statement.split()[1]
            tagged.append(statement)
        else:
            tagged.append(f"{layer}: {statement}" if layer else statement)
    return tagged


def sequence_changes(old, new):
    old_keys = [canonical(item) for item in old]
    new_keys = [canonical(item) for item in new]
    if old_keys == new_keys:
        return []
    if sorted(old_keys) == sorted(new_keys):
        return ["same statements, order differs"]
    changes = []
    matcher = difflib.SequenceMatcher(None, old_keys, new_keys, autojunk=False)
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        removed = old[old_start:old_end]
        added = new[new_start:new_end]
        if tag == "replace" and len(removed) == len(added):
            changes += [f"{before} -> {after}" for before, after in zip(removed, added)]
            continue
        changes += [f"only in platform: {item}" for item in removed]
        changes += [f"only in kit: {item}" for item in added]
    return changes


def comment_lines(old, new):
    matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
    pairs = []
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if tag != "equal":
            pairs.append((old[old_start:old_end], new[new_start:new_end]))
    if not pairs:
        return ["comments: same"]
    count = sum(max(len(removed), len(added)) for removed, added in pairs)
    removed, added = pairs[0]
    example = f"'{removed[0] if removed else ''}' -> '{added[0] if added else ''}'"
    return [f"comments (not compared otherwise): {count} lines differ, e.g. {example}"]


def compare_tech_lef(platform_path, kit_path):
    (platform, platform_comments), (kit, kit_comments) = read_lef(platform_path), read_lef(kit_path)
    lines = []
    header = sequence_changes(platform.statements, kit.statements)
    lines.append("file header: same" if not header else "file header:")
    lines += [f"  {change}" for change in header]

    kinds = ["LAYER", "VIA", "VIARULE"]
    kinds += sorted({block.kind for block in platform.children + kit.children} - set(kinds))
    for kind in kinds:
        platform_blocks = {block.name: block for block in platform.children if block.kind == kind}
        kit_blocks = {block.name: block for block in kit.children if block.kind == kind}
        if kind == "LAYER" and not (platform_blocks and kit_blocks):
            raise ParseError(f"no LAYER in {platform_path if not platform_blocks else kit_path}")
        changed = []
        for name in [name for name in platform_blocks if name in kit_blocks]:
            old, new = platform_blocks[name], kit_blocks[name]
            changes = sequence_changes(layered(old.statements), layered(new.statements))
            if canonical(old.header) != canonical(new.header):
                changes.insert(0, f"header {old.header} -> {new.header}")
            if changes:
                changed.append((name, changes))

        # a renamed via rule still covers the same layers, so pair the leftovers by layer set
        platform_only = [name for name in platform_blocks if name not in kit_blocks]
        kit_only = [name for name in kit_blocks if name not in platform_blocks]

        def layers(block):
            return tuple(sorted(statement.split()[1] for statement in block.statements if first_word(statement) == "LAYER"))

        for name in list(platform_only):
            signature = layers(platform_blocks[name])
            partners = [other for other in kit_only if signature and layers(kit_blocks[other]) == signature]
            if len(partners) != 1:
                continue
            partner = partners[0]
            changes = sequence_changes(layered(platform_blocks[name].statements), layered(kit_blocks[partner].statements))
            changed.append((f"{name} (platform) / {partner} (kit), layers {' '.join(signature)}", changes or ["same statements"]))
            platform_only.remove(name)
            kit_only.remove(partner)

        total = len(set(platform_blocks) | set(kit_blocks))
        label = kind.lower()
        if not changed and not platform_only and not kit_only:
            lines.append(f"{label}: {total} compared, same")
            continue
        lines.append(f"{label}: {total} compared, {len(changed) + len(platform_only) + len(kit_only)} differ")
        for name, changes in changed:
            lines.append(f"  {label} {name}:")
            lines += [f"    {change}" for change in changes]
        if platform_only:
            lines += wrapped(f"  only in platform: ", platform_only)
        if kit_only:
            lines += wrapped(f"  only in kit: ", kit_only)
    lines += comment_lines(platform_comments, kit_comments)
    return lines


def shapes_of(block, place, text):
    shapes = []
    layer = ""
    for statement in block.statements:
        keyword = first_word(statement)
        if keyword == "LAYER":
            layer = statement.split()[1]
        elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
            shapes.append((layer, canonical(statement)))
        else:
            text.append((place, statement))
    return sorted(shapes)


def macro_views(block):
    geometry = {"size": "", "pins": {}, "shapes": {}, "obstructions": []}
    text = []
    for statement in block.statements:
        if first_word(statement) == "SIZE":
            geometry["size"] = canonical(statement)
        else:
            text.append((block.name, statement))
    for child in block.children:
        if child.kind == "PIN":
            place = f"{block.name} pin {child.name}"
            attributes = {"DIRECTION": "", "USE": ""}
            for statement in child.statements:
                keyword = first_word(statement)
                if keyword in attributes:
                    attributes[keyword] = canonical(statement)
                else:
                    text.append((place, statement))
            geometry["pins"][child.name] = (attributes["DIRECTION"], attributes["USE"])
            shapes = []
            for port in child.children:
                shapes += shapes_of(port, place, text)
            geometry["shapes"][child.name] = sorted(shapes)
        elif child.kind == "OBS":
            geometry["obstructions"] += shapes_of(child, f"{block.name} obs", text)
        else:
            text.append((block.name, f"{child.kind} {child.name} block"))
    geometry["obstructions"].sort()
    return geometry, text


def geometry_changes(old, new):
    changes = []
    if old["size"] != new["size"]:
        changes.append(f"{old['size']} -> {new['size']}")
    old_pins, new_pins = old["pins"], new["pins"]
    if set(old_pins) != set(new_pins):
        changes.append(f"pins only in platform {sorted(set(old_pins) - set(new_pins))}, "
                       f"only in kit {sorted(set(new_pins) - set(old_pins))}")
    for pin in sorted(set(old_pins) & set(new_pins)):
        if old_pins[pin] != new_pins[pin]:
            changes.append(f"pin {pin} {' '.join(old_pins[pin])} -> {' '.join(new_pins[pin])}")
        if old["shapes"][pin] != new["shapes"][pin]:
            changes.append(f"pin {pin} shapes ({len(old['shapes'][pin])} and {len(new['shapes'][pin])})")
    if old["obstructions"] != new["obstructions"]:
        changes.append(f"obstruction shapes ({len(old['obstructions'])} and {len(new['obstructions'])})")
    return changes


def text_changes(old, new):
    old_count = Counter((place, canonical(statement)) for place, statement in old)
    new_count = Counter((place, canonical(statement)) for place, statement in new)
    originals = {(place, canonical(statement)): statement for place, statement in old + new}
    removed = defaultdict(list)
    added = defaultdict(list)
    for key in old_count - new_count:
        removed[(key[0], first_word(key[1]))].append(originals[key])
    for key in new_count - old_count:
        added[(key[0], first_word(key[1]))].append(originals[key])
    grouped = defaultdict(list)
    for place, keyword in sorted(set(removed) | set(added)):
        before, after = removed.get((place, keyword), []), added.get((place, keyword), [])
        if before and after:
            example = f"{before[0]} -> {after[0]}"
        elif before:
            example = f"only in platform: {before[0]}"
        else:
            example = f"only in kit: {after[0]}"
        grouped[keyword].append(f"{place}: {example}")
    return [(keyword, len(examples), examples[0]) for keyword, examples in sorted(grouped.items())]


def compare_cell_lef(platform_path, kit_path):
    (platform, platform_comments), (kit, kit_comments) = read_lef(platform_path), read_lef(kit_path)
    platform_macros = {block.name: block for block in platform.children if block.kind == "MACRO"}
    kit_macros = {block.name: block for block in kit.children if block.kind == "MACRO"}
    if not platform_macros or not kit_macros:
        raise ParseError(f"no MACRO in {platform_path if not platform_macros else kit_path}")

    platform_text = [("file header", statement) for statement in platform.statements]
    kit_text = [("file header", statement) for statement in kit.statements]
    for root, text in ((platform, platform_text), (kit, kit_text)):
        for block in root.children:
            if block.kind != "MACRO":
                text += [(f"{block.kind.lower()} {block.name}".strip(), statement) for statement in block.statements]

    lines = []
    common = [name for name in platform_macros if name in kit_macros]
    differing = []
    shapes = 0
    for name in common:
        old_geometry, old_text = macro_views(platform_macros[name])
        new_geometry, new_text = macro_views(kit_macros[name])
        platform_text += old_text
        kit_text += new_text
        shapes += len(old_geometry["obstructions"]) + sum(map(len, old_geometry["shapes"].values()))
        changes = geometry_changes(old_geometry, new_geometry)
        if changes:
            differing.append((name, changes))
    lines.append(f"macros compared: {len(common)} ({shapes} pin and obstruction shapes in the platform copy)")
    only_platform = sorted(set(platform_macros) - set(kit_macros))
    only_kit = sorted(set(kit_macros) - set(platform_macros))
    if only_platform:
        lines += wrapped("  only in platform: ", only_platform)
    if only_kit:
        lines += wrapped("  only in kit: ", only_kit)
    if not differing:
        lines.append("geometry (size, pins with direction and use, pin and obstruction shapes): same in every macro")
    else:
        lines.append(f"geometry differs in {len(differing)} macros:")
        for name, changes in differing[:10]:
            lines.append(f"  {name}: {'; '.join(changes[:SHOWN])}" + (f" and {len(changes) - SHOWN} more" if len(changes) > SHOWN else ""))
        if len(differing) > 10:
            lines.append(f"  and {len(differing) - 10} more macros")
    changes = text_changes(platform_text, kit_text)
    if not changes:
        lines.append("other text (properties, class, site, antenna figures, header): same")
    else:
        lines.append("other text (properties, class, site, antenna figures, header):")
        for keyword, count, example in changes:
            lines.append(f"  {keyword}: {count} place{'s' if count > 1 else ''}, e.g. {example}")
    lines += comment_lines(platform_comments, kit_comments)
    return lines


# gds

def layer_names(layer_properties):
    names = {}
    for entry in ElementTree.parse(layer_properties).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        if "/" in source and name:
            layer, datatype = source.split("/")
            if layer.strip().isdigit() and datatype.strip().isdigit():
                names[(int(layer), int(datatype))] = name
    return names


def gds_records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    dates = []
    cells = []
    library = ""
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ParseError(f"{path}: bad GDS record at byte {position}")
        body = data[position + 4:position + length]
        if record in (0x0102, 0x0502):
            fields = list(struct.unpack(">12h", body[:24]))
            if 0 < fields[0] < 1900:
                fields[0] += 1900
            dates.append("unset" if not any(fields[:6]) else "%04d-%02d-%02d %02d:%02d:%02d" % tuple(fields[:6]))
        elif record == 0x0206:
            library = body.rstrip(b"\0").decode()
        elif record == 0x0606:
            cells.append(body.rstrip(b"\0").decode())
        elif record == 0x0400:
            break
        position += length
    else:
        raise ParseError(f"{path}: no ENDLIB record")
    if not cells:
        raise ParseError(f"{path}: no cells")
    return library, dates, cells


def date_span(dates):
    distinct = sorted(set(dates))
    return distinct[0] if len(distinct) == 1 else f"{len(distinct)} dates from {distinct[0]} to {distinct[-1]}"


def compare_gds(platform_path, kit_path, names):
    with open(platform_path, "rb") as handle:
        platform_bytes = handle.read()
    with open(kit_path, "rb") as handle:
        kit_bytes = handle.read()
    platform_library, platform_dates, platform_cells = gds_records(platform_path)
    kit_library, kit_dates, kit_cells = gds_records(kit_path)
    if platform_bytes == kit_bytes:
        return [f"same (byte-identical, {len(kit_bytes)} bytes, {len(kit_cells)} cells)"]

    lines = [f"bytes differ ({len(platform_bytes)} and {len(kit_bytes)} bytes)"]
    if platform_library != kit_library:
        lines.append(f"library name {platform_library} -> {kit_library}")
    if platform_dates != kit_dates:
        lines.append(f"library and cell dates: platform {date_span(platform_dates)}, kit {date_span(kit_dates)}")
    if platform_cells != kit_cells and sorted(platform_cells) == sorted(kit_cells):
        lines.append(f"cells: {len(kit_cells)} in both, same names, order in the file differs")
    elif platform_cells != kit_cells:
        lines.append(f"cells: {len(platform_cells)} and {len(kit_cells)}, "
                     f"{len(set(platform_cells) - set(kit_cells))} only in platform, {len(set(kit_cells) - set(platform_cells))} only in kit")

    platform, kit = db.Layout(), db.Layout()
    platform.read(platform_path)
    kit.read(kit_path)
    if platform.dbu != kit.dbu:
        lines.append(f"database unit {platform.dbu} -> {kit.dbu}")

    # per cell and layer, through the LayoutDiff callbacks
    found = Counter()
    where = {}
    boxes = []
    compare = db.LayoutDiff()

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        where["layer"] = (info.layer, info.datatype)

    def note(kind, side):
        def record(shape, property_id):
            found[(where.get("cell", ""), where.get("layer") if kind != "instance" else None, kind, side)] += 1
            if kind == "box":
                outline = shape.to_dtype(platform.dbu)
                boxes.append(f"{outline} um ({outline.width():g} x {outline.height():g} um)")
        return record

    compare.on_begin_cell = begin_cell
    compare.on_begin_layer = begin_layer
    for kind in ("polygon", "path", "box", "text", "instance"):
        setattr(compare, f"on_{kind}_in_a_only", note(kind, "platform"))
        setattr(compare, f"on_{kind}_in_b_only", note(kind, "kit"))
    compare.on_cell_in_a_only = lambda cell: found.update([(cell.name, None, "cell", "platform")])
    compare.on_cell_in_b_only = lambda cell: found.update([(cell.name, None, "cell", "kit")])
    compare.on_layer_in_a_only = lambda info: found.update([("", (info.layer, info.datatype), "layer", "platform")])
    compare.on_layer_in_b_only = lambda info: found.update([("", (info.layer, info.datatype), "layer", "kit")])
    flags = db.LayoutDiff.Verbose
    if sorted(platform_cells) != sorted(kit_cells):
        flags |= db.LayoutDiff.SmartCellMapping
    same = compare.compare(platform, kit, flags)
    compared = len(set(platform_cells) & set(kit_cells))
    if same and not found:
        lines.append(f"geometry (klayout LayoutDiff, {compared} cells, every layer): same")
        return lines
    if not found:
        raise ParseError(f"LayoutDiff reports a difference between {platform_path} and {kit_path} but names none")
    cells = sorted({cell for cell, _, _, _ in found})
    total = sum(found.values())
    lines.append(f"geometry (klayout LayoutDiff, {compared} cells, every layer): "
                 f"{total} difference{'s' if total > 1 else ''} in {len(cells)} cell{'s' if len(cells) > 1 else ''}")
    for (cell, layer, kind, side), count in sorted(found.items(), key=lambda item: str(item[0]))[:10]:
        label = ""
        if layer:
            label = f" layer {layer[0]}/{layer[1]} ({names.get(layer, 'unnamed')})"
        plural = ("es" if kind == "box" else "s") if count > 1 else ""
        lines.append(f"  {cell}{label}: {count} {kind}{plural} only in {side}")
    for box in boxes[:SHOWN]:
        lines.append(f"  box {box}")

    # xor of the differing layers, flat from their cell
    for cell, layer in sorted({(cell, layer) for cell, layer, kind, _ in found if layer and kind not in ("layer",)}):
        regions = []
        for layout in (platform, kit):
            index = layout.find_layer(layer[0], layer[1])
            region = db.Region()
            if index is not None and layout.cell(cell) is not None:
                region.insert(layout.cell(cell).begin_shapes_rec(index))
            regions.append(region)
        area = (regions[0] ^ regions[1]).area() * platform.dbu ** 2
        lines.append(f"  xor of {cell} layer {layer[0]}/{layer[1]}, flattened: {area:.2f} um2")
    return lines


# cdl

SPICE_NUMBER = re.compile(r"^([-+]?(?:\d+\.?\d*|\.\d+)(?:e[-+]?\d+)?)(meg|[tgkmunpfa])?", re.I)
SPICE_SCALE = {"t": 1e12, "g": 1e9, "meg": 1e6, "k": 1e3, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15, "a": 1e-18}


def spice_value(text):
    match = SPICE_NUMBER.match(text)
    if not match:
        return text
    value = float(match.group(1)) * SPICE_SCALE.get((match.group(2) or "").lower(), 1.0)
    return format(value, ".6g")


def read_cdl(path):
    logical = []
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("+") and logical:
                logical[-1] += " " + line[1:]
            elif line and (not line.startswith("*") or line.upper().startswith("*.PININFO")):
                logical.append(line)
    circuits = {}
    current = None
    for line in logical:
        words = [word for word in line.split() if word != "/"]
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            current = {"pins": words[2:], "pininfo": "", "devices": [], "lines": []}
            circuits[words[1]] = current
        elif keyword == ".ENDS":
            current = None
        elif keyword == "*.PININFO":
            if current is not None:
                current["pininfo"] = " ".join(sorted(words[1:]))
        elif keyword.startswith("."):
            continue
        else:
            if current is None:
                raise ParseError(f"{path}: device outside a subcircuit: {clip(line)}")
            positional = [word for word in words if "=" not in word]
            parameters = tuple(sorted((key.lower(), spice_value(value)) for key, value in
                                      (word.split("=", 1) for word in words if "=" in word)))
            if len(positional) < 3:
                raise ParseError(f"{path}: cannot read device: {clip(line)}")
            current["devices"].append((positional[0], tuple(positional[1:-1]), positional[-1], parameters))
            current["lines"].append(" ".join(words))
    if not circuits:
        raise ParseError(f"{path}: no .SUBCKT")
    return circuits


def terminals(device):
    name, nodes, model, parameters = device
    kind = name[0].upper()
    if kind == "M" and len(nodes) == 4:
        return [("sd", nodes[0]), ("g", nodes[1]), ("sd", nodes[2]), ("b", nodes[3])]
    if kind in "RC" and len(nodes) == 2:
        return [("t", nodes[0]), ("t", nodes[1])]
    return [(str(index), node) for index, node in enumerate(nodes)]


def signature(device):
    name, nodes, model, parameters = device
    return (name[0].upper(), model, parameters)


# Internal nets carry different names in the two netlists, so they are matched by colour
# refinement of both circuits in step, with one shared palette, and the match is then checked
# device by device. A subcircuit is only called the same once that check passes.
def refine(circuits, palette):
    while True:
        before = [len(set(colours.values())) for _, colours in circuits]
        refined = []
        for devices, colours in circuits:
            incident = defaultdict(list)
            for device in devices:
                links = terminals(device)
                key = (signature(device), tuple(sorted((role, colours[net]) for role, net in links)))
                colour = palette.setdefault(key, len(palette))
                for role, net in links:
                    incident[net].append((colour, role))
            refined.append({net: palette.setdefault((colour, tuple(sorted(incident[net]))), len(palette))
                            for net, colour in colours.items()})
        circuits = [(devices, colours) for (devices, _), colours in zip(circuits, refined)]
        if Counter(refined[0].values()) != Counter(refined[1].values()):
            return None
        if [len(set(colours.values())) for colours in refined] == before:
            return refined


def net_mapping(pins, old_devices, new_devices):
    if Counter(map(signature, old_devices)) != Counter(map(signature, new_devices)):
        return None
    palette = {}
    colourings = []
    for devices in (old_devices, new_devices):
        nets = {net for device in devices for _, net in terminals(device)} | set(pins)
        colourings.append({net: palette.setdefault(("pin", net) if net in pins else ("internal",), len(palette))
                           for net in sorted(nets)})
    while True:
        colourings = refine([(old_devices, colourings[0]), (new_devices, colourings[1])], palette)
        if colourings is None:
            return None
        classes = Counter(colourings[0].values())
        shared = [colour for colour, count in classes.items() if count > 1]
        if not shared:
            break
        colour = min(shared)
        old_net = min(net for net, value in colourings[0].items() if value == colour)
        new_net = min(net for net, value in colourings[1].items() if value == colour)
        picked = palette.setdefault(("picked", len(palette)), len(palette))
        colourings[0][old_net] = picked
        colourings[1][new_net] = picked
    by_colour = {colour: net for net, colour in colourings[1].items()}
    mapping = {net: by_colour[colour] for net, colour in colourings[0].items()}

    def key(device, rename):
        links = sorted((role, rename(net)) for role, net in terminals(device))
        return (signature(device), tuple(links))

    if Counter(key(device, mapping.get) for device in old_devices) != Counter(key(device, lambda net: net) for device in new_devices):
        return None
    return mapping


def compare_cdl(platform_path, kit_path):
    platform, kit = read_cdl(platform_path), read_cdl(kit_path)
    lines = []
    common = [name for name in platform if name in kit]
    devices = sum(len(platform[name]["devices"]) for name in common)
    lines.append(f"subcircuits: {len(platform)} and {len(kit)}, {len(common)} in both ({devices} devices in the platform copy)")
    for label, names in (("only in platform", sorted(set(platform) - set(kit))), ("only in kit", sorted(set(kit) - set(platform)))):
        if names:
            lines += wrapped(f"  {label}: ", names)
    pin_changes = [name for name in common if platform[name]["pins"] != kit[name]["pins"]]
    order_only = [name for name in pin_changes if sorted(platform[name]["pins"]) == sorted(kit[name]["pins"])]
    info_changes = [name for name in common if platform[name]["pininfo"] != kit[name]["pininfo"]]
    lines.append(f"pins: same names and order in {len(common) - len(pin_changes)}"
                 + (f", order only differs in {len(order_only)}" if order_only else "")
                 + (f", names differ in {len(pin_changes) - len(order_only)}" if len(pin_changes) > len(order_only) else "")
                 + f"; *.PININFO same in {len(common) - len(info_changes)}")
    for name in pin_changes[:SHOWN]:
        lines.append(f"  {name}: {' '.join(platform[name]['pins'])} -> {' '.join(kit[name]['pins'])}")

    groups = defaultdict(list)
    renamed_example = None
    for name in common:
        old, new = platform[name], kit[name]
        old_unnamed = [device[1:] for device in old["devices"]]
        new_unnamed = [device[1:] for device in new["devices"]]
        if old["lines"] == new["lines"]:
            groups["identical"].append(name)
        elif Counter(old["lines"]) == Counter(new["lines"]):
            groups["order"].append(name)
        elif old_unnamed == new_unnamed:
            groups["device names"].append(name)
        elif Counter(old_unnamed) == Counter(new_unnamed):
            groups["device names and order"].append(name)
        else:
            mapping = net_mapping(set(old["pins"]) | set(new["pins"]), old["devices"], new["devices"])
            if mapping is None:
                groups["differ"].append(name)
                continue
            groups["nets"].append(name)
            renamed = sorted((before, after) for before, after in mapping.items() if before != after)
            if renamed and renamed_example is None:
                renamed_example = f"{name}: " + ", ".join(f"{before} -> {after}" for before, after in renamed[:SHOWN])
    lines.append(f"devices (model, parameters such as w and l, terminals): same multiset in "
                 f"{len(common) - len(groups['differ'])} of {len(common)}")
    for key, title in (("identical", "same lines in the same order"),
                       ("order", "same lines, only their order differs"),
                       ("device names", "same devices in the same order, only device names differ"),
                       ("device names and order", "same devices, device names and order differ"),
                       ("nets", "same devices once internal nets and device names are matched")):
        lines.append(f"  {title}: {len(groups[key])}")
        if key == "order" and groups[key]:
            lines += wrapped("    ", groups[key])
        if key == "nets" and renamed_example:
            lines.append(f"    e.g. {renamed_example}")
    lines.append(f"  different devices: {len(groups['differ'])}")
    for name in groups["differ"][:10]:
        old = Counter((signature(device)[1], dict(signature(device)[2]).get("w"), dict(signature(device)[2]).get("l"))
                      for device in platform[name]["devices"])
        new = Counter((signature(device)[1], dict(signature(device)[2]).get("w"), dict(signature(device)[2]).get("l"))
                      for device in kit[name]["devices"])
        detail = "same models and sizes, connections differ" if old == new else \
            f"only in platform {sorted((old - new).elements())[:SHOWN]}, only in kit {sorted((new - old).elements())[:SHOWN]}"
        lines.append(f"    {name}: {detail}")
    return lines


# liberty

NAME = re.compile(r"\s*([A-Za-z_][\w.]*)\s*([:(])")
VALUE = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[^;\n}]*?)\s*(?:;|\n|(?=\}))')
ARGUMENTS = re.compile(r'((?:"(?:[^"\\]|\\.)*"|[^")])*)\)\s*')
SPACE = re.compile(r"\s*")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = []
        self.complex = []
        self.children = []


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    root = Group("", "")
    stack = [root]
    position = 0
    while True:
        position = SPACE.match(text, position).end()
        if position >= len(text):
            break
        if text[position] == "}":
            if len(stack) == 1:
                raise ParseError(f"{path}:{text.count(chr(10), 0, position) + 1}: unmatched closing brace")
            stack.pop()
            position += 1
            if text.startswith(";", position):
                position += 1
            continue
        match = NAME.match(text, position)
        if not match:
            raise ParseError(f"{path}:{text.count(chr(10), 0, position) + 1}: cannot read '{clip(text[position:position + 40], 40)}'")
        name, separator = match.groups()
        if separator == ":":
            value = VALUE.match(text, match.end())
            stack[-1].attributes.append((name, value.group(1)))
            position = value.end()
            continue
        arguments = ARGUMENTS.match(text, match.end())
        if not arguments:
            raise ParseError(f"{path}:{text.count(chr(10), 0, position) + 1}: unclosed parenthesis after {name}")
        position = arguments.end()
        if text.startswith("{", position):
            group = Group(name, arguments.group(1).strip())
            stack[-1].children.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].complex.append((name, arguments.group(1).strip()))
            if text.startswith(";", position):
                position += 1
    if len(stack) != 1:
        raise ParseError(f"{path}: ends inside group {stack[-1].kind}")
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise ParseError(f"{path}: expected one library group")
    return libraries[0]


def plain(value):
    value = value.strip().strip('"').strip()
    try:
        return format(float(value), ".12g")
    except ValueError:
        return " ".join(value.split())


def numbers(arguments, path):
    values = []
    for item in re.findall(r'"([^"]*)"|([^,\s"]+)', arguments):
        for word in (item[0] or item[1]).split(","):
            if word.strip():
                try:
                    values.append(float(word))
                except ValueError:
                    raise ParseError(f"{path}: table value '{word}' is not a number")
    return values


QUALIFIERS = ("related_pin", "related_pg_pin", "timing_type", "timing_sense", "when")


def label(group):
    attributes = dict(group.attributes)
    if any(name == "values" for name, _ in group.complex):
        return group.kind
    qualifiers = [plain(attributes[name]).replace(" ", "").replace("&&", "&").replace("||", "|")
                  for name in QUALIFIERS if name in attributes]
    text = group.kind
    if group.arguments:
        text += f"({plain(group.arguments)})"
    if qualifiers:
        text += "[" + " ".join(qualifiers) + "]"
    return text


def flatten(group, prefix, attributes, tables, path, skip=()):
    seen = Counter()
    for name, value in group.attributes:
        seen[name] += 1
        key = f"{prefix}/{name}" + (f"#{seen[name]}" if seen[name] > 1 else "")
        attributes[key] = (f"{group.kind} {name}", value)
    for name, value in group.complex:
        if name == "values":
            tables[prefix] = (group.kind, numbers(value, path))
            continue
        seen[name] += 1
        key = f"{prefix}/{name}" + (f"#{seen[name]}" if seen[name] > 1 else "")
        attributes[key] = (f"{group.kind} {name}", value)
    if any(name == "values" for name, _ in group.complex):
        attributes[f"{prefix}/template"] = (f"{group.kind} template", group.arguments)
    for child in group.children:
        if child.kind in skip:
            continue
        text = label(child)
        seen[text] += 1
        if seen[text] > 1:
            text += f"#{seen[text]}"
        flatten(child, f"{prefix}/{text}", attributes, tables, path)


def table_class(key):
    parts = key.split("/")
    parent = parts[-2] if len(parts) > 1 else ""
    if parent.startswith("internal_power"):
        return "power"
    if parent.startswith("timing"):
        return "timing"
    return "other"


def cell_views(library, path):
    cells = {}
    for group in library.children:
        if group.kind == "cell":
            attributes, tables = {}, {}
            flatten(group, "", attributes, tables, path)
            cells[plain(group.arguments)] = (attributes, tables)
    if not cells:
        raise ParseError(f"{path}: no cell groups")
    return cells


class LibertyComparison:
    def __init__(self, platform_path, kit_path):
        self.platform = read_liberty(platform_path)
        self.kit = read_liberty(kit_path)
        self.platform_cells = cell_views(self.platform, platform_path)
        self.kit_cells = cell_views(self.kit, kit_path)
        self.common = [name for name in self.platform_cells if name in self.kit_cells]
        self.table_counts = {}
        self.deltas = defaultdict(list)
        self.attribute_changes = defaultdict(list)
        self.unmatched_tables = 0
        for cell in self.common:
            old_attributes, old_tables = self.platform_cells[cell]
            new_attributes, new_tables = self.kit_cells[cell]
            counts = Counter()
            for key in sorted(set(old_tables) | set(new_tables)):
                old, new = old_tables.get(key), new_tables.get(key)
                kind = table_class(key)
                counts[(kind, "total")] += 1
                if old is None or new is None or len(old[1]) != len(new[1]):
                    self.unmatched_tables += 1
                    counts[(kind, "differ")] += 1
                    continue
                indexes = [(numbers(old_attributes.get(f"{key}/{name}", ("", ""))[1], platform_path),
                            numbers(new_attributes.get(f"{key}/{name}", ("", ""))[1], kit_path)) for name in ("index_1", "index_2")]
                counts[(kind, "differ")] += old[1] != new[1] or any(before != after for before, after in indexes)
                if kind == "timing":
                    for index, (before, after) in enumerate(zip(old[1], new[1])):
                        self.deltas[(cell, old[0])].append((relative(before, after), key, index, before, after))
            self.table_counts[cell] = counts
            for key in sorted(set(old_attributes) | set(new_attributes)):
                old, new = old_attributes.get(key), new_attributes.get(key)
                if old and new and plain(old[1]) == plain(new[1]):
                    continue
                name = (old or new)[0]
                self.attribute_changes[name].append((cell + key, old[1] if old else None, new[1] if new else None))

    def header(self, names):
        old = dict(self.platform.attributes + self.platform.complex)
        new = dict(self.kit.attributes + self.kit.complex)
        parts = []
        for name in names:
            if name not in old and name not in new:
                continue
            if plain(old.get(name, "")) == plain(new.get(name, "")):
                parts.append(f"{name} {old[name]} in both")
            else:
                parts.append(f"{name} {old.get(name, 'absent')} -> {new.get(name, 'absent')}")
        return parts

    def library_changes(self):
        old_attributes, new_attributes = {}, {}
        flatten(self.platform, "", old_attributes, {}, "", skip=("cell",))
        flatten(self.kit, "", new_attributes, {}, "", skip=("cell",))
        changed = [key for key in set(old_attributes) | set(new_attributes)
                   if key.split("/")[-1] not in ("date", "revision")
                   and plain((old_attributes.get(key) or ("", ""))[1]) != plain((new_attributes.get(key) or ("", ""))[1])]
        return sorted(changed)

    def spread(self, cells=None, kinds=("cell_rise", "cell_fall"), timing_type=None):
        return [(cell, kind, entry) for (cell, kind), entries in self.deltas.items()
                if (cells is None or cell in cells) and kind in kinds
                for entry in entries if timing_type is None or timing_type in entry[1]]

    def spread_lines(self, title, cells=None, kinds=("cell_rise", "cell_fall"), timing_type=None):
        located = self.spread(cells, kinds, timing_type)
        if not located:
            raise ParseError(f"no {' or '.join(kinds)} values for {title}")
        ratios = [entry[0] for _, _, entry in located]
        differing = [ratio for ratio in ratios if ratio > 0]
        lines = [f"{title}: {len(ratios)} values, {len(differing)} differ, largest {percent(max(ratios))}, "
                 f"median {percent(statistics.median(ratios))}"
                 + (f" (of those that differ {percent(statistics.median(differing))})" if differing else "")]
        cell, kind, worst = max(located, key=lambda item: item[2][0])
        if worst[0] > 0:
            arc = "/".join(worst[1].strip("/").split("/")[:-1])
            lines.append(f"  largest at {cell} {arc} {kind} entry {worst[2]}: {worst[3]:g} -> {worst[4]:g}")
        return lines

    def attribute_lines(self, listed):
        lines = []
        for name in listed:
            changes = self.attribute_changes.get(name, [])
            lines.append(f"  {name}: " + (self.describe(changes) if changes else "same"))
        for name in sorted(set(self.attribute_changes) - set(listed)):
            lines.append(f"  {name}: {self.describe(self.attribute_changes[name])}")
        return lines

    @staticmethod
    def describe(changes):
        changed = [change for change in changes if change[1] is not None and change[2] is not None]
        platform_only = [change for change in changes if change[2] is None]
        kit_only = [change for change in changes if change[1] is None]
        parts = []
        if changed:
            text = f"{len(changed)} differ" if len(changed) > 1 else "1 differs"
            ratios = []
            for _, old, new in changed:
                try:
                    ratios.append(relative(float(plain(old)), float(plain(new))))
                except ValueError:
                    pass
            where, old, new = changed[0]
            if len(ratios) == len(changed):
                text += f" ({'largest ' if len(changed) > 1 else ''}{percent(max(ratios))})"
                where, old, new = changed[ratios.index(max(ratios))]
            text += f", {'e.g. ' if len(changed) > 1 else ''}{where.strip('/')}: {clip(old, 40)} -> {clip(new, 40)}"
            parts.append(text)
        if platform_only:
            parts.append(f"{len(platform_only)} only in platform, e.g. {platform_only[0][0].strip('/')}: {clip(platform_only[0][1], 40)}")
        if kit_only:
            parts.append(f"{len(kit_only)} only in kit, e.g. {kit_only[0][0].strip('/')}: {clip(kit_only[0][2], 40)}")
        return "; ".join(parts)


TIMING_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def liberty_summary(comparison, header_names):
    lines = ["header: " + ", ".join(comparison.header(header_names))]
    changed = comparison.library_changes()
    shown = ", ".join(clip(key.strip("/"), 40) for key in changed[:SHOWN])
    lines.append("library attributes and templates: " + (f"{len(changed)} differ ({shown})" if changed else "same"))
    only_platform = sorted(set(comparison.platform_cells) - set(comparison.kit_cells))
    only_kit = sorted(set(comparison.kit_cells) - set(comparison.platform_cells))
    lines.append(f"cells: {len(comparison.common)} in both"
                 + (f", only in platform {only_platform}" if only_platform else "")
                 + (f", only in kit {only_kit}" if only_kit else ""))
    totals = Counter()
    for counts in comparison.table_counts.values():
        totals.update(counts)
    lines.append(f"tables: timing {totals[('timing', 'differ')]} of {totals[('timing', 'total')]} differ, "
                 f"power {totals[('power', 'differ')]} of {totals[('power', 'total')]} differ"
                 + (f", {comparison.unmatched_tables} without a partner" if comparison.unmatched_tables else ""))
    return lines


def stdcell_liberty(platform_dir, kit_dir):
    lines = []
    counts = {}
    for corner in STDCELL_CORNERS:
        comparison = LibertyComparison(f"{platform_dir}/lib/sg13g2_stdcell_{corner}.lib",
                                       f"{kit_dir}/sg13g2_stdcell/lib/sg13g2_stdcell_{corner}.lib")
        body = liberty_summary(comparison, ("revision", "date"))
        body += comparison.spread_lines("cell_rise and cell_fall, all arcs")
        body += comparison.spread_lines("every timing table, with transitions and constraints", kinds=TIMING_TABLES)
        for cell in EXAMPLE_CELLS:
            if cell not in comparison.common:
                raise ParseError(f"cell {cell} is missing from the {corner} Liberty")
            body += comparison.spread_lines(f"{cell} cell_rise and cell_fall", cells={cell})
        body.append("attributes:")
        body += comparison.attribute_lines(LISTED_ATTRIBUTES)
        lines.append(f"corner {corner}")
        lines += ["  " + line for line in body]
        counts[corner] = comparison.table_counts

    # per cell, with the cells that match in every corner folded into one line
    lines.append("tables that differ per cell (slow typ fast, of the total in the cell):")
    cells = sorted(set().union(*counts.values()))
    width = max(len(cell) for cell in cells)
    unchanged = []
    for cell in cells:
        values = [counts[corner].get(cell, Counter()) for corner in STDCELL_CORNERS]
        if not any(value[(kind, "differ")] for value in values for kind in ("timing", "power")):
            unchanged.append(cell)
            continue
        row = f"  {cell:<{width}}"
        for kind in ("timing", "power"):
            row += f"  {kind} " + " ".join(f"{value[(kind, 'differ')]:3d}" for value in values) + f" of {values[0][(kind, 'total')]:3d}"
        lines.append(row)
    lines.append(f"  no table differs in any corner in the other {len(unchanged)} cells")
    return lines


def sram_liberty(platform_dir, kit_dir, corner):
    comparison = LibertyComparison(f"{platform_dir}/lib/{SRAM}_{corner}.lib", f"{kit_dir}/sg13g2_sram/lib/{SRAM}_{corner}.lib")
    body = liberty_summary(comparison, ("revision", "date", "comment", "capacitive_load_unit"))
    body += comparison.spread_lines("every timing value", kinds=TIMING_TABLES)
    located = comparison.spread(timing_type="rising_edge")
    if not located:
        raise ParseError(f"no clock-to-output arcs in the {SRAM} {corner} Liberty")
    kit_values = [entry[4] for _, _, entry in located]
    body += comparison.spread_lines(f"read clock to output (rising_edge arcs, {min(kit_values):.4f} to {max(kit_values):.4f} ns)",
                                    timing_type="rising_edge")
    attributes = comparison.attribute_lines(())
    body += ["attributes:"] + attributes if attributes else ["attributes: same"]
    return [f"corner {corner}"] + ["  " + line for line in body]


def compare_verilog(platform_path, kit_path):
    texts = []
    for path in (platform_path, kit_path):
        with open(path) as handle:
            texts.append(handle.read())
    if texts[0] == texts[1]:
        modules = re.findall(r"^\s*module\s+(\w+)", texts[1], re.M)
        if not modules:
            raise ParseError(f"{kit_path}: no module")
        return [f"same (byte-identical, modules {', '.join(modules)})"]
    stripped = [" ".join(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S).split()) for text in texts]
    if stripped[0] == stripped[1]:
        return ["differs in comments and whitespace only"]
    old, new = ([" ".join(line.split()) for line in text.splitlines() if line.strip()] for text in texts)
    changes = sequence_changes(old, new)
    return [f"differs in {len(changes)} lines, e.g.:"] + [f"  {clip(change, 90)}" for change in changes[:SHOWN]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", help="write the report here instead of standard output")
    arguments = parser.parse_args()
    started = time.time()

    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            fail(f"{variable} is not set")
    platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
    kit_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

    pairs = {
        "tech lef": ("lef/sg13g2_tech.lef", "sg13g2_stdcell/lef/sg13g2_tech.lef"),
        "cell lef": ("lef/sg13g2_stdcell.lef", "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
        "cell gds": ("gds/sg13g2_stdcell.gds", "sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
        "cell cdl": ("cdl/sg13g2_stdcell.cdl", "sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"),
        "sram lef": (f"lef/{SRAM}.lef", f"sg13g2_sram/lef/{SRAM}.lef"),
        "sram gds": (f"gds/{SRAM}.gds", f"sg13g2_sram/gds/{SRAM}.gds"),
        "sram verilog": (f"verilog/{SRAM}.v", f"sg13g2_sram/verilog/{SRAM}.v"),
        "sram cdl": (f"cdl/{SRAM}.cdl", f"sg13g2_sram/cdl/{SRAM}.cdl"),
    }
    needed = [layer_properties]
    for platform_file, kit_file in pairs.values():
        needed += [os.path.join(platform_dir, platform_file), os.path.join(kit_dir, kit_file)]
    for corner in STDCELL_CORNERS:
        needed += [f"{platform_dir}/lib/sg13g2_stdcell_{corner}.lib", f"{kit_dir}/sg13g2_stdcell/lib/sg13g2_stdcell_{corner}.lib"]
    for corner in SRAM_CORNERS:
        needed += [f"{platform_dir}/lib/{SRAM}_{corner}.lib", f"{kit_dir}/sg13g2_sram/lib/{SRAM}_{corner}.lib"]
    for name in KIT_ONLY_SRAMS:
        needed += [f"{kit_dir}/sg13g2_sram/lef/{name}.lef", f"{kit_dir}/sg13g2_sram/gds/{name}.gds",
                   f"{kit_dir}/sg13g2_sram/verilog/{name}.v", f"{kit_dir}/sg13g2_sram/cdl/{name}.cdl"]
        needed += [f"{kit_dir}/sg13g2_sram/lib/{name}_{corner}.lib" for corner in SRAM_CORNERS]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        fail("missing " + ", ".join(missing))

    def both(view):
        return os.path.join(platform_dir, pairs[view][0]), os.path.join(kit_dir, pairs[view][1])

    report = [f"generated by scripts/library_views.py from {platform_dir} (platform) and {kit_dir} (kit)",
              "changes read platform -> kit; a relative difference is |kit - platform| / |platform|", ""]
    try:
        names = layer_names(layer_properties)

        report.append("1. technology lef (sg13g2_tech.lef), comments and whitespace ignored")
        report += ["   " + line for line in compare_tech_lef(*both("tech lef"))]

        report += ["", "2. cell lef (sg13g2_stdcell.lef)"]
        report += ["   " + line for line in compare_cell_lef(*both("cell lef"))]

        report += ["", "3. cell gds (sg13g2_stdcell.gds)"]
        report += ["   " + line for line in compare_gds(*both("cell gds"), names)]

        report += ["", "4. cell netlist (sg13g2_stdcell.cdl)"]
        report += ["   " + line for line in compare_cdl(*both("cell cdl"))]

        report += ["", "5. cell liberty (sg13g2_stdcell_<corner>.lib)"]
        report += ["   " + line for line in stdcell_liberty(platform_dir, kit_dir)]

        report += ["", f"6. sram {SRAM}"]
        report.append("   lef:")
        report += ["     " + line for line in compare_cell_lef(*both("sram lef"))]
        report.append("   gds:")
        report += ["     " + line for line in compare_gds(*both("sram gds"), names)]
        report.append("   liberty:")
        for corner in SRAM_CORNERS:
            report += ["     " + line for line in sram_liberty(platform_dir, kit_dir, corner)]
        report.append("   verilog:")
        report += ["     " + line for line in compare_verilog(*both("sram verilog"))]
        report.append("   cdl:")
        report += ["     " + line for line in compare_cdl(*both("sram cdl"))]

        report.append("   other srams of the block:")
        for name in KIT_ONLY_SRAMS:
            copies = sorted(os.path.relpath(os.path.join(folder, entry), platform_dir)
                            for folder, _, entries in os.walk(platform_dir) for entry in entries if name in entry)
            views = "lef, gds, liberty (3 corners), verilog and cdl"
            if copies:
                report.append(f"     {name}: kit holds {views}; the platform folder also holds {', '.join(copies)}")
            else:
                report.append(f"     {name}: kit holds {views}; no copy in the platform folder")
    except (ParseError, OSError, RuntimeError, UnicodeDecodeError, struct.error) as error:
        fail(f"cannot make the report: {error}")

    text = "\n".join(report) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"library_views: report made in {time.time() - started:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
