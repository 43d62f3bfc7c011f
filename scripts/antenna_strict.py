import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# the kit's deck takes a net as protected on every layer once a diode or driver is on it
# anywhere, so it passes a gate whose lower metal joins the diffusion only through a higher
# layer; the run-time copy counts a layer's area unless diffusion joins the gate up to that layer
SUBSTITUTIONS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]

# the ratio that each cumulative rule's item carries
RATIO_KEYS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def fail(message):
    print(f"antenna_strict: FAIL {message}")
    sys.exit(1)


def write_deck(kit_deck, deck):
    with open(kit_deck) as file:
        text = file.read()
    for pattern, replacement in SUBSTITUTIONS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            fail(f"{kit_deck}: '{pattern}' matched {count} times, not once")
    # the copy lies outside the kit's folder, so it reads the rule values from there
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{os.path.dirname(kit_deck)}'", text,
                          flags=re.M)
    if count != 1:
        fail(f"{kit_deck}: script_dir set {count} times, not once")
    with open(deck, "w") as file:
        file.write(text)


# instance under each fault, from the final DEF and the masters' sizes in the LEFs
def read_instances(def_file, lef_files):
    sizes = {}
    for lef in lef_files:
        master = None
        with open(lef) as file:
            for line in file:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    instances = []
    units = 1000.0
    in_components = False
    with open(def_file) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(x) / units, float(y) / units
                    instances.append((x, y, x + width, y + height, name.replace("\\", ""), master))
    return instances


def locate(instances, x, y):
    found = [inst for inst in instances if inst[0] <= x <= inst[2] and inst[1] <= y <= inst[3]]
    if not found:
        return "-", "-"
    # a macro's box holds no other cell, and a cell's box is the smallest that holds the point
    inst = min(found, key=lambda inst: (inst[2] - inst[0]) * (inst[3] - inst[1]))
    return inst[4], inst[5]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()

    kit_deck = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit deck at {kit_deck}")
    if not os.path.isfile(args.gds):
        fail(f"no layout at {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    # klayout takes a relative report path from the layout's folder
    args.out = os.path.abspath(args.out)
    args.gds = os.path.abspath(args.gds)
    deck = os.path.join(args.out, "strict.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "antenna.log")
    write_deck(kit_deck, deck)
    if os.path.exists(report):
        os.remove(report)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"log={log}.deck"]
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the deck ran past {args.timeout} s")
    if result.returncode != 0:
        fail(f"klayout ended with {result.returncode}, see {log}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")
    with open(log) as file:
        if "Executing rule Ant.i" not in file.read():
            fail(f"the deck stopped before its last rule, see {log}")

    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        fail(f"{report} has no item list")
    instances = read_instances(args.def_file, args.lef) if args.def_file else []

    # the worst ratio of each gate, with the first layer at which it broke the limit
    gates = {}
    faults = []
    for item in items:
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        shape = next((value for value in values if value.startswith("polygon:")), None)
        numbers = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if match:
                numbers[match.group(1)] = float(match.group(2))
        rule = re.match(r"Ant\.([bd])_(\w+)$", category)
        if rule is None:
            faults.append((category, None, shape))
            continue
        key = RATIO_KEYS.get(rule.group(2))
        if key is None or key not in numbers or shape is None:
            fail(f"{report}: item of {category} without its ratio or shape: {values[:3]}")
        ratio = numbers[key]
        gate = (rule.group(1), shape)
        if gate not in gates or ratio > gates[gate][1]:
            first = gates[gate][2] if gate in gates else rule.group(2)
            gates[gate] = (category, ratio, first)

    standing = 0
    for (kind, shape), (category, ratio, first) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        points = [float(number) for number in re.findall(r"-?\d+\.?\d*", shape)]
        x, y = points[0], points[1]
        name, master = locate(instances, x, y)
        verdict = "stands" if ratio <= args.stand else "FAULT"
        rule_name = "metal" if kind == "b" else "via"
        print(f"antenna_strict: {verdict} {rule_name} ratio {ratio:.0f} against {args.limit:.0f}, from {first}, "
              f"gate at ({x:.2f}, {y:.2f}) in {name} ({master})")
        if ratio <= args.stand:
            standing += 1
        else:
            faults.append((category, ratio, shape))
    for category, ratio, shape in faults:
        if ratio is None:
            print(f"antenna_strict: FAULT {category} at {shape}")
    summary = f"{len(gates)} gates over {args.limit:.0f}, {standing} of them within {args.stand:.0f}, {len(faults)} faults"
    if faults:
        fail(f"{args.gds}: {summary}")
    print(f"antenna_strict: PASS {args.gds}: {summary}")


if __name__ == "__main__":
    main()
