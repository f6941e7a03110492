"""Held nets of the abort ECO's detailed route, read from and written back to DEF text.

The detailed router rips up any regular net near its violations, clock nets too, whatever their
wire type. A special net is never routed, so the abort ECO's route runs on a copy of the design in
which each held net is special and its wires are special wires of the same shapes. This script
gives those shapes and puts the held nets' own text back into the routed DEF.

  abort_hold.py shapes DEF TECH_LEF NET_LIST TAPS OUT
      For each net named in NET_LIST (one name a line), the rectangles of its regular wiring and
      the places of its vias, as lines of OUT:
          net NAME
          rect LAYER X1 Y1 X2 Y2 H|V      (H: a horizontal centre line, its width in y)
          via NAME X Y
      A segment covers its centre line, widened by half the width and extended at each end by the
      point's extension, or by half the width where the point gives none; a RECT is taken as it
      stands. Both are the DEF meaning of regular wiring. A rectangle of a tap's host that lies
      within the tap's pin is left out, since the pin stands for it during the route.

  abort_hold.py tap DEF TECH_LEF NET X Y
      The wire segment of NET on M2, M3 or M4, at least four widths long, whose centre is
      nearest (X, Y), printed as "LAYER X1 Y1 X2 Y2": the pin of a tap net that joins new sinks
      to NET's wires without moving them.

  abort_hold.py splice ORIGINAL_DEF ROUTED_DEF NET_LIST TAPS OUT_DEF
      OUT_DEF is ROUTED_DEF with the NETS entry of each held net replaced by its entry in
      ORIGINAL_DEF. TAPS has lines "HOST TAP_NET TAP_PIN LAYER X1 Y1 X2 Y2": the routing of TAP_NET is appended to
      HOST's entry, and TAP_NET and the block pin TAP_PIN, which stood for HOST's wires during the
      route, are left out. Every other line is copied unchanged.
"""

import re
import sys


def plain(name):
    return name.replace("\\", "")


def read_entries(path, wanted):
    """NETS entries of the wanted nets: plain name -> list of lines"""
    entries = {}
    inside = False
    current = None
    with open(path) as text:
        for line in text:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = plain(stripped.split()[1])
                current = name if name in wanted else None
                if current is not None:
                    entries[current] = []
            if current is not None:
                entries[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None
    return entries


def lef_widths(path):
    widths = {}
    layer = None
    units = 1000
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "WIDTH" and layer is not None and layer not in widths:
                widths[layer] = round(float(words[1]) * units)
    return widths


def def_rules_and_vias(path):
    """Non-default rule widths {rule: {layer: width}} and the metal layers of each DEF via"""
    rules = {}
    via_layers = {}
    section = None
    rule = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NONDEFAULTRULES", "VIAS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                break
            if section == "NONDEFAULTRULES":
                if words[0] == "-":
                    rule = words[1]
                    rules[rule] = {}
                for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", line):
                    rules[rule][match.group(1)] = int(match.group(2))
            elif section == "VIAS":
                if words[0] == "-":
                    via = words[1]
                    via_layers[via] = []
                for layer in re.findall(r"\b(M\d+|Pad)\b", line):
                    if layer not in via_layers[via]:
                        via_layers[via].append(layer)
    return rules, via_layers


def tech_via_layers(name):
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if match:
        return ["M" + match.group(1), "M" + match.group(2)]
    if name == "VIA9Pad":
        return ["M9", "Pad"]
    return None


def shapes_of(lines, widths, rules, via_layers):
    tokens = " ".join(line.strip() for line in lines).split()
    rule = None
    for index, token in enumerate(tokens):
        if token == "NONDEFAULTRULE":
            rule = tokens[index + 1]
    try:
        start = tokens.index("ROUTED")
    except ValueError:
        return [], []
    rects = []
    vias = []
    index = start + 1
    layer = None
    width = None
    taper = False
    previous = None

    def set_layer(name):
        nonlocal layer, width
        layer = name
        if rule is not None and not taper and name in rules.get(rule, {}):
            width = rules[rule][name]
        elif name in widths:
            width = widths[name]
        else:
            raise SystemExit(f"abort_hold.py: no width for layer {name}")

    def segment(first, second):
        (x0, y0, e0), (x1, y1, e1) = first, second
        half = width // 2
        e0 = half if e0 is None else e0
        e1 = half if e1 is None else e1
        if y0 == y1 and x0 != x1:
            if x0 > x1:
                (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
            rects.append((layer, x0 - e0, y0 - half, x1 + e1, y0 + half, "H"))
        elif x0 == x1 and y0 != y1:
            if y0 > y1:
                (y0, e0), (y1, e1) = (y1, e1), (y0, e0)
            rects.append((layer, x0 - half, y0 - e0, x0 + half, y1 + e1, "V"))
        elif x0 == x1 and y0 == y1:
            rects.append((layer, x0 - half, y0 - half, x0 + half, y0 + half, "H"))
        else:
            raise SystemExit(f"abort_hold.py: a diagonal segment on {layer}")

    while index < len(tokens):
        token = tokens[index]
        if token == ";" or token == "+":
            break
        if token == "NEW":
            layer = None
            previous = None
            taper = False
            index += 1
            continue
        if layer is None:
            taper = False
            name = token
            index += 1
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] == "TAPER":
                    taper = True
                    index += 1
                else:
                    taper = tokens[index] == "TAPERRULE" or taper
                    index += 2
            set_layer(name)
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            point = (x, y, ext)
            if previous is not None:
                segment(previous, point)
            previous = point
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:close])
            x, y = previous[0], previous[1]
            box = [x + dx0, y + dy0, x + dx1, y + dy1]
            if (box[3] - box[1]) % 2 == 0:
                direction = "H"
            elif (box[2] - box[0]) % 2 == 0:
                direction = "V"
            else:
                box[3] += 1
                direction = "H"
            rects.append((layer, *box, direction))
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            previous = (int(values[0]), int(values[1]), None)
            index = close + 1
            continue
        if token == "MASK":
            index += 2
            continue
        # a via at the current point; the path goes on on its other layer
        vias.append((token, previous[0], previous[1]))
        layers = via_layers.get(token) or tech_via_layers(token)
        if layers is None:
            raise SystemExit(f"abort_hold.py: unknown via {token}")
        other = [name for name in (layers[0], layers[-1]) if name != layer]
        if other:
            set_layer(other[0])
        previous = (previous[0], previous[1], None)
        index += 1
    return rects, vias


def read_taps(path):
    taps = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 8:
            raise SystemExit(f"abort_hold.py: unread line in {path}: {line.strip()}")
        taps.append((words[0], words[1], words[2], words[3], *(int(value) for value in words[4:])))
    return taps


def shapes(def_path, lef_path, list_path, taps_path, out_path):
    taps = read_taps(taps_path)
    pins = {}
    for host, _, _, layer, x0, y0, x1, y1 in taps:
        pins.setdefault(plain(host), []).append((layer, x0, y0, x1, y1))
    wanted = [line.strip() for line in open(list_path) if line.strip()]
    plain_names = {plain(name): name for name in wanted}
    entries = read_entries(def_path, plain_names)
    missing = [name for name in plain_names if name not in entries]
    if missing:
        raise SystemExit(f"abort_hold.py: {len(missing)} held nets not in {def_path}, first {missing[0]}")
    widths = lef_widths(lef_path)
    rules, via_layers = def_rules_and_vias(def_path)
    total_rects = 0
    total_vias = 0
    left_out = 0
    with open(out_path, "w") as out:
        for name in plain_names:
            rects, vias = shapes_of(entries[name], widths, rules, via_layers)
            kept = []
            for rect in rects:
                layer, x0, y0, x1, y1, _ = rect
                if any(layer == pin[0] and pin[1] <= x0 and pin[2] <= y0 and x1 <= pin[3] and y1 <= pin[4]
                       for pin in pins.get(name, [])):
                    left_out += 1
                else:
                    kept.append(rect)
            rects = kept
            out.write(f"net {plain_names[name]}\n")
            for layer, x0, y0, x1, y1, direction in rects:
                out.write(f"rect {layer} {x0} {y0} {x1} {y1} {direction}\n")
            for via, x, y in vias:
                out.write(f"via {via} {x} {y}\n")
            total_rects += len(rects)
            total_vias += len(vias)
    if left_out < len(taps):
        raise SystemExit(f"abort_hold.py: {left_out} rectangles within {len(taps)} tap pins")
    print(f"abort_hold.py: {len(plain_names)} held nets, {total_rects} wire rectangles, {total_vias} vias,"
          f" {left_out} rectangles under tap pins")


def tap(def_path, lef_path, net, x, y):
    entries = read_entries(def_path, {plain(net)})
    if plain(net) not in entries:
        raise SystemExit(f"abort_hold.py: no net {net} in {def_path}")
    widths = lef_widths(lef_path)
    rules, via_layers = def_rules_and_vias(def_path)
    rects, _ = shapes_of(entries[plain(net)], widths, rules, via_layers)
    x, y = int(x), int(y)
    best = None
    for layer, x0, y0, x1, y1, direction in rects:
        width = widths[layer]
        length = (x1 - x0) if direction == "H" else (y1 - y0)
        if layer not in ("M2", "M3", "M4") or length < 4 * width:
            continue
        distance = abs((x0 + x1) // 2 - x) + abs((y0 + y1) // 2 - y)
        if best is None or distance < best[0]:
            best = (distance, layer, x0, y0, x1, y1)
    if best is None:
        raise SystemExit(f"abort_hold.py: {net} has no segment for a tap")
    print(" ".join(str(value) for value in best[1:]))


def routing_of(lines):
    """The routing statements of an entry, without '+ ROUTED' and the final ';'"""
    text = " ".join(line.strip() for line in lines)
    match = re.search(r"\+ ROUTED (.*?)\s*;\s*$", text)
    if match is None:
        raise SystemExit("abort_hold.py: a tap net without routing")
    return match.group(1)


def splice(original_path, routed_path, list_path, taps_path, out_path):
    held = {plain(line.strip()) for line in open(list_path) if line.strip()}
    taps = [tap[:3] for tap in read_taps(taps_path)]
    hosts = {plain(host): (plain(net), pin) for host, net, pin in taps}
    tap_nets = {plain(net) for _, net, _ in taps}
    tap_pins = {plain(pin) for _, _, pin in taps}
    originals = read_entries(original_path, held | set(hosts))
    missing = (held | set(hosts)) - set(originals)
    if missing:
        raise SystemExit(f"abort_hold.py: {len(missing)} held nets not in {original_path}")
    tap_routes = {name: routing_of(lines) for name, lines in read_entries(routed_path, tap_nets).items()}
    if set(tap_routes) != tap_nets:
        raise SystemExit("abort_hold.py: a tap net is not routed in the routed DEF")
    replaced = 0
    section = None
    skipping = False
    with open(routed_path) as text, open(out_path, "w") as out:
        for line in text:
            words = line.split()
            if words and words[0] in ("PINS", "NETS") and len(words) == 3 and words[2] == ";":
                section = words[0]
                count = int(words[1]) - (len(tap_pins) if section == "PINS" else len(tap_nets))
                out.write(f"{section} {count} ;\n")
                continue
            if words and words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            if section is not None and line.lstrip().startswith("- "):
                name = plain(line.split()[1])
                skipping = False
                if section == "PINS" and name in tap_pins:
                    skipping = True
                elif section == "NETS" and name in tap_nets:
                    skipping = True
                elif section == "NETS" and (name in held or name in hosts):
                    lines = list(originals[name])
                    if name in hosts:
                        last = lines[-1].rstrip()
                        if not last.endswith(";"):
                            raise SystemExit(f"abort_hold.py: entry of {name} does not end")
                        route = tap_routes[hosts[name][0]]
                        if "+ ROUTED" in "".join(lines):
                            lines[-1] = last[:-1].rstrip() + "\n      NEW " + route + " ;\n"
                        else:
                            lines[-1] = last[:-1].rstrip() + "\n      + ROUTED " + route + " ;\n"
                    out.writelines(lines)
                    replaced += 1
                    skipping = True
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            out.write(line)
    if replaced != len(held | set(hosts)):
        raise SystemExit(f"abort_hold.py: {replaced} of {len(held | set(hosts))} held nets replaced")
    print(f"abort_hold.py: {replaced} held nets put back, {len(tap_nets)} tap nets joined to their hosts")


if __name__ == "__main__":
    if len(sys.argv) == 7 and sys.argv[1] == "shapes":
        shapes(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "tap":
        tap(*sys.argv[2:])
    elif len(sys.argv) == 7 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        raise SystemExit(__doc__)
