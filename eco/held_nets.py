#!/usr/bin/env python3
# Held wiring for an ECO's routing

import argparse
import re
import sys


def fail(message):
    print(f"held_nets: FAIL {message}")
    sys.exit(1)


def read_lef_rules(paths):
    widths = {}
    spacings = {}
    margins = {}
    for path in paths:
        text = open(path).read()
        for layer, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
            corner = re.search(r"LEF58_CORNERSPACING \"(.*?)\"", body, re.S)
            if corner:
                margins[layer] = float(re.findall(r"SPACING ([\d.]+)", corner.group(1))[-1])
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[0] == "SPACING" and layer not in spacings and len(words) >= 2:
                try:
                    spacings[layer] = float(words[1])
                except ValueError:
                    pass
    if not widths:
        fail("no layer widths in the technology LEF")
    return widths, spacings, margins


def split_sections(text):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        fail("no NETS section")
    head = text[:match.start()]
    tail = text[match.end():]
    entries = re.findall(r"^\s*- .*?;\s*$", match.group(2), re.M | re.S)
    if len(entries) != int(match.group(1)):
        fail(f"NETS says {match.group(1)} nets, {len(entries)} read")
    return head, entries, tail


def net_name(entry):
    return entry.split()[1]


def read_rules(text, dbu):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not section:
        return rules
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        layers = {}
        for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", block):
            layers[layer] = (int(width), int(spacing))
        rules[name] = layers
    return rules


def even(value):
    return value + value % 2


def special_wiring(entry, widths, spacings, rules, dbu):
    match = re.search(r"\+ ROUTED (.*?)(?=\+ USE|\+ SOURCE|;\s*$)", entry, re.S)
    if not match:
        return None
    rule = None
    found = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
    if found:
        rule = rules.get(found.group(1))
        if rule is None:
            fail(f"{net_name(entry)} names the unknown rule {found.group(1)}")
    items = []
    for part in re.split(r"\bNEW\b", match.group(1)):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        position = 1
        taper = False
        if position < len(words) and words[position] == "TAPER":
            taper = True
            position += 1
        width = round(widths[layer] * dbu)
        if rule and not taper and layer in rule:
            rule_width, rule_spacing = rule[layer]
            # Widen the wire by the extra spacing of its rule
            width = even(rule_width + 2 * max(0, rule_spacing - round(spacings.get(layer, widths[layer]) * dbu)))
        grow = 0
        points = []
        via = None
        rect = None
        last = (None, None)
        while position < len(words):
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                points.append((x, y, extension))
                last = (x, y)
                position = close + 1
            elif word == "RECT":
                close = words.index(")", position)
                rect = [int(value) for value in words[position + 2:close]]
                position = close + 1
            elif word == "MASK":
                position += 2
            else:
                via = word
                position += 1
        if rect is not None and len(rect) == 4 and points:
            # Draw a patch as a path no narrower than the layer's wire
            x, y, _ = points[-1]
            x1, y1, x2, y2 = x + rect[0] - grow, y + rect[1] - grow, x + rect[2] + grow, y + rect[3] + grow
            least = round(widths[layer] * dbu)
            if x2 - x1 >= y2 - y1:
                across = even(max(y2 - y1, least))
                middle = (y1 + y2) // 2
                items.append(f"{layer} {across} ( {x1} {middle} ) ( {x2} {middle} )")
            else:
                across = even(max(x2 - x1, least))
                middle = (x1 + x2) // 2
                items.append(f"{layer} {across} ( {middle} {y1} ) ( {middle} {y2} )")
            continue
        for first, second in zip(points, points[1:]):
            (x1, y1, e1), (x2, y2, e2) = first, second
            start = (width // 2 if e1 is None else e1 + grow)
            end = (width // 2 if e2 is None else e2 + grow)
            if y1 == y2:
                if x1 > x2:
                    x1, x2, start, end = x2, x1, end, start
                items.append(f"{layer} {width} ( {x1 - start} {y1} ) ( {x2 + end} {y2} )")
            elif x1 == x2:
                if y1 > y2:
                    y1, y2, start, end = y2, y1, end, start
                items.append(f"{layer} {width} ( {x1} {y1 - start} ) ( {x2} {y2 + end} )")
            else:
                fail(f"{net_name(entry)} has a diagonal segment")
        if via and points:
            x, y, _ = points[-1]
            items.append(f"{layer} 0 ( {x} {y} ) {via}")
    if not items:
        return None
    return "+ ROUTED " + "\n      NEW ".join(items)


# Hold every routed net but the listed ones
# The router keeps special wiring as it is, so only the listed nets are
# routed. Each held wire is drawn at least as wide as it is, and a wire
# under a wider-spacing rule is widened by the extra spacing.
def hold(args):
    widths, spacings, margins = read_lef_rules(args.lef)
    text = open(args.edited).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    listed = set(open(args.nets).read().split())
    head, entries, tail = split_sections(text)
    rules = read_rules(text, dbu)
    names = {net_name(entry) for entry in entries}
    missing = listed - names
    if missing:
        fail(f"listed nets not in the DEF: {sorted(missing)[:5]}")
    regular = []
    special = []
    for entry in entries:
        name = net_name(entry)
        if name in listed:
            regular.append(entry)
            continue
        wiring = special_wiring(entry, widths, spacings, rules, dbu)
        if wiring is None:
            regular.append(entry)
            continue
        connections = re.match(r"\s*- (.*?)(?=\+ |;\s*$)", entry, re.S).group(1).strip()
        use = re.search(r"\+ USE (\S+)", entry)
        use = f" + USE {use.group(1)}" if use else ""
        special.append(f"    - {connections}{use}\n      {wiring} ;")
    unrouted = [net_name(entry) for entry in regular if net_name(entry) not in listed and "+ ROUTED" not in entry]
    match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", head, re.M | re.S)
    if not match:
        fail("no SPECIALNETS section")
    count = int(match.group(1)) + len(special)
    head = (head[:match.start()] + f"SPECIALNETS {count} ;\n" + match.group(2) + "\n".join(special) + "\n"
            + "END SPECIALNETS\n" + head[match.end():])
    with open(args.out, "w") as out:
        out.write(head + f"NETS {len(regular)} ;\n" + "\n".join(regular) + "\nEND NETS\n" + tail)
    print(f"held_nets: {len(special)} nets held as special wiring, {len(regular)} left to the router "
          f"({len(listed)} listed, {len(unrouted)} without wires)")


# Put the listed nets' new wiring into the edited DEF
def splice(args):
    listed = set(open(args.nets).read().split())
    edited = open(args.edited).read()
    head, entries, tail = split_sections(edited)
    routed = {net_name(entry): entry for entry in split_sections(open(args.routed).read())[1]}
    spliced = []
    for entry in entries:
        name = net_name(entry)
        if name in listed:
            if name not in routed or "+ ROUTED" not in routed[name]:
                fail(f"{name} is not routed in {args.routed}")
            entry = routed[name]
        spliced.append(entry)
    with open(args.out, "w") as out:
        out.write(head + f"NETS {len(spliced)} ;\n" + "\n".join(spliced) + "\nEND NETS\n" + tail)
    print(f"held_nets: wiring of {len(listed)} nets spliced into {args.out}")


# Rank the fill gaps near a counter by the wire over them
# A new cell under M2 wires that stay can find no way out of its pins, so
# the gaps that the fewest held M2 shapes cross come first.
def sites(args):
    widths, spacings, margins = read_lef_rules(args.lef[:1])
    sizes = {}
    for path in args.lef[1:]:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    text = open(args.start).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M)
    counter = [(int(x), int(y)) for name, _, x, y in components if re.search(args.counter, name.replace("\\", ""))]
    if len(counter) != 16:
        fail(f"found {len(counter)} counter registers, not 16")
    center_x = sum(x for x, _ in counter) / len(counter)
    center_y = sum(y for _, y in counter) / len(counter)

    # Gaps of adjacent fill cells in each row
    rows = {}
    for name, master, x, y in components:
        if name.startswith("FILLER_"):
            if master not in sizes:
                fail(f"no size for {master}")
            width = round(sizes[master][0] * dbu)
            rows.setdefault(int(y), []).append((int(x), int(x) + width, name))
    height = round(max(size[1] for size in sizes.values() if size[1] < 1.0) * dbu)
    gaps = []
    for y, cells in rows.items():
        cells.sort()
        run = [cells[0]]
        for cell in cells[1:]:
            if cell[0] == run[-1][1]:
                run.append(cell)
                continue
            gaps.append((run[0][0], run[-1][1], y, [entry[2] for entry in run]))
            run = [cell]
        gaps.append((run[0][0], run[-1][1], y, [entry[2] for entry in run]))
    least = round(args.least * dbu)
    radius = args.radius * dbu
    near = [gap for gap in gaps if gap[1] - gap[0] >= least
            and abs((gap[0] + gap[1]) / 2 - center_x) + abs(gap[2] + height / 2 - center_y) <= radius]

    # M2 shapes of every routed net
    shapes = []
    rules = read_rules(text, dbu)
    for entry in split_sections(text)[1]:
        wiring = special_wiring(entry, widths, spacings, rules, dbu)
        if wiring is None:
            continue
        for item in wiring.split("NEW"):
            words = item.replace("+ ROUTED", "").split()
            if not words or words[0] != "M2":
                continue
            numbers = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
            if len(numbers) == 5 and numbers[0] > 0:
                width, x1, y1, x2, y2 = numbers
                half = width // 2
                if y1 == y2:
                    shapes.append((x1, y1 - half, x2, y1 + half))
                else:
                    shapes.append((x1 - half, y1, x1 + half, y2))
            elif len(numbers) == 3:
                shapes.append((numbers[1] - 25, numbers[2] - 9, numbers[1] + 25, numbers[2] + 9))
    ranked = []
    for x1, x2, y, names in near:
        covered = 0
        for sx1, sy1, sx2, sy2 in shapes:
            dx = min(x2, sx2) - max(x1, sx1)
            dy = min(y + height, sy2) - max(y, sy1)
            if dx > 0 and dy > 0:
                covered += dx * dy
        share = covered / ((x2 - x1) * height)
        distance = abs((x1 + x2) / 2 - center_x) + abs(y + height / 2 - center_y)
        ranked.append((round(share, 2), distance, names))
    ranked.sort(key=lambda entry: (entry[0], entry[1]))
    with open(args.out, "w") as out:
        for share, distance, names in ranked:
            out.write(f"{share:.2f} {distance / dbu:.2f} {' '.join(names)}\n")
    print(f"held_nets: {len(ranked)} fill gaps within {args.radius} um of the counter, "
          f"M2 cover from {ranked[0][0]:.2f} to {ranked[-1][0]:.2f}, listed in {args.out}")


def read_vias(lef_paths, def_text, dbu):
    vias = {}
    for path in lef_paths:
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", open(path).read(), re.M | re.S):
            shapes = []
            for layer, rects in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|\Z)", body, re.S):
                for numbers in re.findall(r"RECT ([-\d. ]+);", rects):
                    x1, y1, x2, y2 = (round(float(value) * dbu) for value in numbers.split())
                    shapes.append((layer, x1, y1, x2, y2))
            vias[name] = shapes
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
            name = block.split()[0]
            shapes = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            if shapes:
                vias[name] = [(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in shapes]
    return vias


def wiring_rects(wiring, vias):
    rects = []
    for item in wiring.split("NEW"):
        words = item.replace("+ ROUTED", "").split()
        numbers = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
        if len(numbers) == 3 and numbers[0] == 0 and words[-1] in vias:
            for layer, x1, y1, x2, y2 in vias[words[-1]]:
                if layer.startswith("M"):
                    rects.append((layer, numbers[1] + x1, numbers[2] + y1, numbers[1] + x2, numbers[2] + y2))
            continue
        if len(numbers) != 5 or numbers[0] == 0:
            continue
        width, x1, y1, x2, y2 = numbers
        half = width // 2
        if y1 == y2:
            rects.append((words[0], x1, y1 - half, x2, y1 + half))
        else:
            rects.append((words[0], x1 - half, y1, x1 + half, y2))
    return rects


# Find corner spacing misses between the new wires and the held ones
# The router keeps plain spacing from special wiring but not corner spacing.
# Each miss gets a small blockage at the held corner, which the next routing
# round keeps its plain spacing from.
def corners(args):
    widths, spacings, corner_spacings = read_lef_rules(args.lef)
    edited = open(args.edited).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", edited, re.M).group(1))
    listed = set(open(args.nets).read().split())
    rules = read_rules(edited, dbu)
    vias = read_vias(args.lef, edited, dbu)
    new = []
    for entry in split_sections(open(args.routed).read())[1]:
        if net_name(entry) in listed:
            wiring = special_wiring(entry, widths, spacings, rules, dbu)
            if wiring:
                new += [(net_name(entry),) + rect for rect in wiring_rects(wiring, vias)]
    if not new:
        fail("no wires of the listed nets in the routed DEF")
    left = min(rect[2] for rect in new) - 1000
    right = max(rect[4] for rect in new) + 1000
    bottom = min(rect[3] for rect in new) - 1000
    top = max(rect[5] for rect in new) + 1000
    held = []
    for entry in split_sections(edited)[1]:
        if net_name(entry) in listed:
            continue
        wiring = special_wiring(entry, widths, spacings, rules, dbu)
        if wiring:
            for rect in wiring_rects(wiring, vias):
                if rect[1] < right and rect[3] > left and rect[2] < top and rect[4] > bottom:
                    held.append((net_name(entry),) + rect)
    misses = []
    for name, layer, x1, y1, x2, y2 in new:
        limit = round(corner_spacings.get(layer, 0.0) * dbu)
        if limit == 0:
            continue
        for other, other_layer, u1, v1, u2, v2 in held:
            if other_layer != layer:
                continue
            dx = max(u1 - x2, x1 - u2)
            dy = max(v1 - y2, y1 - v2)
            if dx <= 0 or dy <= 0 or dx * dx + dy * dy >= limit * limit:
                continue
            corner_x = u1 if u1 >= x2 else u2
            corner_y = v1 if v1 >= y2 else v2
            misses.append((layer, corner_x, corner_y, limit - round(spacings[layer] * dbu), name, other))
    with open(args.out, "a") as out:
        for layer, x, y, half, name, other in misses:
            half = max(half, 2)
            out.write(f"    - LAYER {layer} RECT ( {x - half} {y - half} ) ( {x + half} {y + half} ) ;\n")
            print(f"held_nets: corner spacing miss on {layer} between {name} and {other} at ({x / dbu:.3f}, {y / dbu:.3f}) um")
    print(f"held_nets: {len(misses)} corner spacing misses against {len(held)} held shapes")
    sys.exit(1 if misses else 0)


# Turn the checker's markers on the listed nets into blockages
# A marker's box lies between the new wire and the held one, so the next
# routing round keeps its spacing from it.
def markers(args):
    listed = set(open(args.nets).read().split())
    text = open(args.report).read()
    dbu = args.dbu
    found = 0
    with open(args.out, "a") as out:
        for kind, sources, x1, y1, x2, y2, layer in re.findall(
                r"violation type: (.*?)\n\s*srcs: (.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)",
                text):
            nets = {word[4:] for word in sources.split() if word.startswith("net:")}
            if not nets & listed:
                continue
            found += 1
            left, bottom = round(float(x1) * dbu) - 2, round(float(y1) * dbu) - 2
            right, top = round(float(x2) * dbu) + 2, round(float(y2) * dbu) + 2
            out.write(f"    - LAYER {layer} RECT ( {left} {bottom} ) ( {right} {top} ) ;\n")
            print(f"held_nets: {kind} on {layer} between {' and '.join(sorted(nets))} at ({x1}, {y1}) um")
    print(f"held_nets: {found} markers on the listed nets")
    sys.exit(1 if found else 0)


# Add the blockages to a DEF
def block(args):
    lines = open(args.blockages).read().splitlines()
    text = open(args.held).read()
    match = re.search(r"^BLOCKAGES (\d+) ;\n", text, re.M)
    if match:
        text = text[:match.start()] + f"BLOCKAGES {int(match.group(1)) + len(lines)} ;\n" + "\n".join(lines) + "\n" + text[match.end():]
    else:
        place = re.search(r"^SPECIALNETS ", text, re.M).start()
        text = text[:place] + f"BLOCKAGES {len(lines)} ;\n" + "\n".join(lines) + "\nEND BLOCKAGES\n" + text[place:]
    open(args.held, "w").write(text)
    print(f"held_nets: {len(lines)} blockages in {args.held}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("hold")
command.add_argument("edited")
command.add_argument("nets")
command.add_argument("out")
command.add_argument("--lef", nargs="+", required=True)
command.set_defaults(run=hold)
command = commands.add_parser("splice")
command.add_argument("edited")
command.add_argument("routed")
command.add_argument("nets")
command.add_argument("out")
command.set_defaults(run=splice)
command = commands.add_parser("sites")
command.add_argument("start")
command.add_argument("counter")
command.add_argument("out")
command.add_argument("--lef", nargs="+", required=True)
command.add_argument("--least", type=float, default=0.4)
command.add_argument("--radius", type=float, default=12.0)
command.set_defaults(run=sites)
command = commands.add_parser("corners")
command.add_argument("edited")
command.add_argument("routed")
command.add_argument("nets")
command.add_argument("out")
command.add_argument("--lef", nargs="+", required=True)
command.set_defaults(run=corners)
command = commands.add_parser("markers")
command.add_argument("report")
command.add_argument("nets")
command.add_argument("out")
command.add_argument("--dbu", type=int, default=1000)
command.set_defaults(run=markers)
command = commands.add_parser("block")
command.add_argument("held")
command.add_argument("blockages")
command.set_defaults(run=block)
arguments = parser.parse_args()
arguments.run(arguments)
