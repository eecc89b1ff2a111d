#!/usr/bin/env python3
"""Routes an ECO's nets around wires that are held as they are.

The router may move routed neighbours to make way for new wires. To route
only the nets whose pins an ECO changed, every other routed net is handed
to the router as a special net, whose wires are fixed shapes, and the
routed result is spliced back into the design with the held nets' own
wiring, unchanged.

  held_wires.py split EDIT.def ROUTE.txt TECH.lef CELLS.lef START.txt SCRATCH.def
      EDIT.def is the edited design, ROUTE.txt the nets to route (one name
      a line), START.txt the cells of the start design. The routed nets
      whose wires on li1 or met1 lie over a pin of a cell that the start
      did not have, or within a met1 spacing of it, stay movable: the
      router may move them to reach that pin. Each other net that has
      wires becomes a special net in SCRATCH.def, with the same shapes.
      The movable nets are listed in SCRATCH.def's folder as movable.txt.
  held_wires.py splice EDIT.def ROUTED.def TECH.lef OUT.def
      ROUTED.def is SCRATCH.def after routing. OUT.def is ROUTED.def with
      the special nets of EDIT.def and every held net's wiring as EDIT.def
      has it; so has a movable net whose shapes the router left as they
      were. The movable nets that it moved are listed as moved.txt.

Anything in the wiring that this script does not know (a style, a mask, a
virtual point, a diagonal segment, an unknown via) stops it with an error.
"""
import re
import sys


def fail(message):
    sys.exit(f"held_wires: {message}")


def read_tech(path):
    """Default widths of the routing layers and the layers of each via."""
    widths, vias, extensions = {}, {}, {}
    layer = kind = None
    via = None
    for raw in open(path):
        words = raw.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'LAYER' and via is None and len(words) == 2:
            layer, kind = words[1], None
        elif words[0] == 'TYPE' and layer is not None:
            kind = words[1]
        elif words[0] == 'WIDTH' and layer is not None and kind == 'ROUTING' and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif words[0] == 'WIREEXTENSION' and layer is not None:
            extensions[layer] = round(float(words[1]) * 1000)
        elif words[0] == 'VIA' and len(words) >= 2:
            via, layer = words[1], None
            vias[via] = []
        elif words[0] == 'LAYER' and via is not None:
            vias[via].append(words[1].rstrip(';'))
        elif words[0] == 'END' and len(words) == 2:
            if via is not None and words[1] == via:
                via = None
            elif layer is not None and words[1] == layer:
                layer = None
    if extensions:
        fail(f"wire extensions in the technology ({sorted(extensions)}) are not handled")
    order = list(widths)
    for name, layers in vias.items():
        metals = sorted((l for l in layers if l in widths), key=order.index)
        if len(metals) != 2:
            fail(f"via {name}: metal layers {metals}")
        vias[name] = metals
    return widths, vias


class Design:
    """A DEF file as text, with its sections' entries."""

    def __init__(self, path):
        self.lines = open(path).read().split('\n')
        self.sections = {}
        for index, line in enumerate(self.lines):
            match = re.match(r'^(NETS|SPECIALNETS|VIAS|NONDEFAULTRULES) (\d+) ;$', line)
            if match:
                start = index
            match_end = re.match(r'^END (NETS|SPECIALNETS|VIAS|NONDEFAULTRULES)$', line)
            if match_end:
                self.sections[match_end.group(1)] = (start, index)

    def entries(self, section):
        """Entries of a section, each as (name, text of its lines)."""
        if section not in self.sections:
            return []
        start, end = self.sections[section]
        result, current = [], None
        for line in self.lines[start + 1:end]:
            if line.startswith('    - '):
                if current is not None:
                    result.append(current)
                current = [line]
            elif current is not None:
                current.append(line)
            elif line.strip():
                fail(f"{section}: unexpected line {line!r}")
        if current is not None:
            result.append(current)
        return [(entry[0].split()[1], '\n'.join(entry)) for entry in result]

    def replace(self, section, entries):
        """The file's text with the section's entries replaced."""
        start, end = self.sections[section]
        head = f"{section} {len(entries)} ;"
        body = [text for _, text in entries]
        return self.lines[:start] + [head] + body + self.lines[end:]


def design_vias(design):
    vias = {}
    for name, text in design.entries('VIAS'):
        match = re.search(r'\+ LAYERS (\S+) \S+ (\S+)', text)
        if match:
            vias[name] = [match.group(1), match.group(2)]  # bottom, top
        else:
            fail(f"via {name}: no layers")
    return vias


def design_rules(design):
    rules = {}
    for name, text in design.entries('NONDEFAULTRULES'):
        widths = {}
        for layer, width in re.findall(r'\+ LAYER (\S+) WIDTH (\d+)', text):
            widths[layer] = int(width)
        if 'WIREEXT' in text:
            fail(f"rule {name}: wire extensions are not handled")
        rules[name] = widths
    return rules


def split_wiring(text):
    """Connections and properties, and the wiring's words, of a net."""
    words = text.replace(';', ' ; ').split()
    if '+' in words:
        first = words.index('+')
    else:
        first = words.index(';')
    head = words[2:first]
    properties = {}
    wiring = []
    index = first
    while index < len(words) and words[index] != ';':
        if words[index] != '+':
            fail(f"net {words[1]}: unexpected word {words[index]}")
        key = words[index + 1]
        index += 2
        if key == 'ROUTED':
            while index < len(words) and words[index] not in ('+', ';'):
                wiring.append(words[index])
                index += 1
        else:
            value = []
            while index < len(words) and words[index] not in ('+', ';'):
                value.append(words[index])
                index += 1
            properties[key] = value
    return head, properties, wiring


def wiring_shapes(name, wiring, widths, vias, rule_widths):
    """The wiring's shapes: ('rect', layer, x1, y1, x2, y2) and
    ('via', name, x, y)."""
    shapes = []
    paths, current = [], []
    for word in wiring:
        if word == 'NEW':
            paths.append(current)
            current = []
        else:
            current.append(word)
    paths.append(current)
    for path in paths:
        if not path:
            fail(f"net {name}: empty path")
        layer = path[0]
        index = 1
        taper = False
        if index < len(path) and path[index] == 'TAPER':
            taper = True
            index += 1
        if index < len(path) and path[index] in ('TAPERRULE', 'STYLE', 'MASK', 'VIRTUAL'):
            fail(f"net {name}: {path[index]} is not handled")
        previous = None  # (x, y, ext)
        while index < len(path):
            word = path[index]
            if layer not in widths:
                fail(f"net {name}: no width for layer {layer}")
            width = widths[layer] if taper or layer not in rule_widths else rule_widths[layer]
            if word == '(':
                close = path.index(')', index)
                values = path[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f"net {name}: point {values}")
                x = previous[0] if values[0] == '*' else int(values[0])
                y = previous[1] if values[1] == '*' else int(values[1])
                ext = int(values[2]) if len(values) == 3 else width // 2
                if width % 2:
                    fail(f"net {name}: odd width {width} on {layer}")
                if previous is not None:
                    (x0, y0, e0) = previous
                    half = width // 2
                    if y0 == y:
                        low, high = sorted([(x0, e0), (x, ext)])
                        shapes.append(('rect', layer, low[0] - low[1], y - half, high[0] + high[1], y + half))
                    elif x0 == x:
                        low, high = sorted([(y0, e0), (y, ext)])
                        shapes.append(('rect', layer, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                    else:
                        fail(f"net {name}: diagonal segment")
                previous = (x, y, ext)
                index = close + 1
            elif word == 'RECT':
                if previous is None or path[index + 1] != '(' or path[index + 6] != ')':
                    fail(f"net {name}: patch without a point")
                dx1, dy1, dx2, dy2 = (int(v) for v in path[index + 2:index + 6])
                x, y = previous[0], previous[1]
                shapes.append(('rect', layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index += 7
            elif word in ('VIRTUAL', 'MASK', 'STYLE'):
                fail(f"net {name}: {word} is not handled")
            else:
                if word not in vias:
                    fail(f"net {name}: unknown via {word}")
                if previous is None:
                    fail(f"net {name}: via {word} without a point")
                shapes.append(('via', word, previous[0], previous[1]))
                bottom, top = vias[word][0], vias[word][-1]
                if layer == bottom:
                    layer = top
                elif layer == top:
                    layer = bottom
                else:
                    fail(f"net {name}: via {word} does not touch {layer}")
                index += 1
                if index < len(path) and path[index] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                    fail(f"net {name}: rotated via")
                # the path goes on from the via's point on the new layer
                previous = (previous[0], previous[1], (widths.get(layer, 0)) // 2)
    return shapes


# Spacing of met1, by which a pin's shapes are widened when looking for
# wires that lie in the way of reaching it
PIN_CLEARANCE = 140
# Half the met1 pad of a via from li1 or to met2
VIA_PAD_HALF = 165


def read_cell_pins(path, masters):
    """Signal pin shapes of the named masters: {master: (width, height,
    [(pin, layer, x1, y1, x2, y2)])}."""
    text = open(path).read()
    result = {}
    for master in masters:
        start = text.find(f"\nMACRO {master}\n")
        end = text.find(f"\nEND {master}\n", start)
        if start < 0 or end < 0:
            fail(f"no cell {master} in {path}")
        body = text[start:end]
        size = re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', body)
        if not size:
            fail(f"cell {master}: no size")
        width, height = (round(float(v) * 1000) for v in size.groups())
        shapes = []
        for pin in re.finditer(r'\n  PIN (\S+)\n(.*?)\n  END \1', body, re.S):
            if re.search(r'USE (POWER|GROUND)', pin.group(2)):
                continue
            layer = None
            for line in pin.group(2).split('\n'):
                words = line.replace(';', ' ').split()
                if words[:1] == ['LAYER']:
                    layer = words[1]
                elif words[:1] == ['RECT']:
                    shapes.append((pin.group(1), layer, *(round(float(v) * 1000) for v in words[1:5])))
                elif words[:1] == ['POLYGON']:
                    fail(f"cell {master} pin {pin.group(1)}: polygons are not handled")
        result[master] = (width, height, shapes)
    return result


def placed(box, origin, orient, size):
    """A cell's shape in the design, from its origin and orientation."""
    x1, y1, x2, y2 = box
    x, y = origin
    width, height = size
    if orient == 'N':
        return (x + x1, y + y1, x + x2, y + y2)
    if orient == 'FS':
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orient == 'S':
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    if orient == 'FN':
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    fail(f"orientation {orient} is not handled")


def new_pin_boxes(design, start_path, cells_path):
    """Signal pin shapes of the cells that the start did not have, widened
    by the met1 spacing."""
    start = set(line.strip() for line in open(start_path) if line.strip())
    start_line, end_line = None, None
    for index, line in enumerate(design.lines):
        if re.match(r'^COMPONENTS \d+ ;$', line):
            start_line = index
        elif line == 'END COMPONENTS':
            end_line = index
    if start_line is None or end_line is None:
        fail("no components")
    cells = []
    for line in design.lines[start_line + 1:end_line]:
        match = re.match(r'^    - (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', line)
        if not match:
            if line.startswith('    - '):
                fail(f"component line not read: {line}")
            continue
        if match.group(1) not in start:
            cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    masters = read_cell_pins(cells_path, sorted(set(c[1] for c in cells)))
    boxes = []
    for name, master, x, y, orient in cells:
        width, height, shapes = masters[master]
        for pin, layer, *box in shapes:
            x1, y1, x2, y2 = placed(box, (x, y), orient, (width, height))
            boxes.append((x1 - PIN_CLEARANCE, y1 - PIN_CLEARANCE, x2 + PIN_CLEARANCE, y2 + PIN_CLEARANCE))
    return len(cells), boxes


def lies_over(shapes, index, cell):
    """Whether any li1 or met1 shape (via pads included) meets a box."""
    for shape in shapes:
        if shape[0] == 'rect':
            _, layer, x1, y1, x2, y2 = shape
            if layer not in ('li1', 'met1'):
                continue
        else:
            _, via, x, y = shape
            if not (via.startswith('L1M1') or via.startswith('M1M2')):
                continue
            x1, y1, x2, y2 = x - VIA_PAD_HALF, y - VIA_PAD_HALF, x + VIA_PAD_HALF, y + VIA_PAD_HALF
        for gx in range(x1 // cell, x2 // cell + 1):
            for gy in range(y1 // cell, y2 // cell + 1):
                for (a, b, c, d) in index.get((gx, gy), ()):
                    if x1 < c and x2 > a and y1 < d and y2 > b:
                        return True
    return False


def special_entry(name, head, properties, shapes, vias):
    lines = [f"    - {name} {' '.join(head)}".rstrip()]
    if 'USE' in properties:
        lines[0] += f" + USE {' '.join(properties['USE'])}"
    via_shapes = [s for s in shapes if s[0] == 'via']
    rect_shapes = [s for s in shapes if s[0] == 'rect']
    for number, (_, via, x, y) in enumerate(via_shapes):
        word = '+ ROUTED' if number == 0 else 'NEW'
        lines.append(f"      {word} {vias[via][0]} 0 ( {x} {y} ) {via}")
    for (_, layer, x1, y1, x2, y2) in rect_shapes:
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            # A special rectangle needs one even side: two that overlap by
            # all but one unit cover it.
            if x2 - x1 < 3:
                fail(f"net {name}: rectangle {x1} {y1} {x2} {y2} too narrow to split")
            pieces = [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
        else:
            pieces = [(x1, y1, x2, y2)]
        for (a, b, c, d) in pieces:
            lines.append(f"      + RECT {layer} ( {a} {b} ) ( {c} {d} )")
    lines[-1] += ' ;'
    return '\n'.join(lines)


def split(edit_path, route_path, tech_path, cells_path, start_path, scratch_path):
    widths, vias = read_tech(tech_path)
    design = Design(edit_path)
    vias.update(design_vias(design))
    rules = design_rules(design)
    route = set(line.strip() for line in open(route_path) if line.strip())
    new_cells, boxes = new_pin_boxes(design, start_path, cells_path)
    cell = 5000
    index = {}
    for box in boxes:
        for gx in range(box[0] // cell, box[2] // cell + 1):
            for gy in range(box[1] // cell, box[3] // cell + 1):
                index.setdefault((gx, gy), []).append(box)
    regular, special = [], design.entries('SPECIALNETS')
    held, movable = 0, []
    found = set()
    for name, text in design.entries('NETS'):
        head, properties, wiring = split_wiring(text)
        if name in route:
            found.add(name)
            if wiring:
                fail(f"net {name} is to be routed but has wires")
            regular.append((name, text))
        elif wiring:
            rule = properties.get('NONDEFAULTRULE', [None])[0]
            if rule is not None and rule not in rules:
                fail(f"net {name}: unknown rule {rule}")
            shapes = wiring_shapes(name, wiring, widths, vias, rules.get(rule, {}))
            if lies_over(shapes, index, cell):
                regular.append((name, text))
                movable.append(name)
            else:
                special.append((name, special_entry(name, head, properties, shapes, vias)))
                held += 1
        else:
            regular.append((name, text))
    missing = route - found
    if missing:
        fail(f"{len(missing)} nets to route are not in the design, e.g. {sorted(missing)[:3]}")
    lines = design.lines
    start_s, end_s = design.sections['SPECIALNETS']
    start_n, end_n = design.sections['NETS']
    if not start_s < start_n:
        fail("special nets are expected ahead of the nets")
    out = (lines[:start_s] + [f"SPECIALNETS {len(special)} ;"] + [t for _, t in special]
           + lines[end_s:start_n] + [f"NETS {len(regular)} ;"] + [t for _, t in regular] + lines[end_n:])
    open(scratch_path, 'w').write('\n'.join(out))
    folder = scratch_path.rsplit('/', 1)[0] if '/' in scratch_path else '.'
    open(f"{folder}/movable.txt", 'w').write(''.join(f"{name}\n" for name in movable))
    print(f"held_wires: {len(route)} nets to route; {len(movable)} routed nets movable, over or beside "
          f"a pin of the {new_cells} new cells; {held} held as special nets; "
          f"{len(regular) - len(route) - len(movable)} other nets without wires")


def splice(edit_path, routed_path, tech_path, out_path):
    widths, vias = read_tech(tech_path)
    edit = Design(edit_path)
    routed = Design(routed_path)
    vias.update(design_vias(edit))
    rules = design_rules(edit)
    edit_special = edit.entries('SPECIALNETS')
    edit_nets = dict(edit.entries('NETS'))
    routed_nets = dict(routed.entries('NETS'))
    routed_special = dict(routed.entries('SPECIALNETS'))
    folder = out_path.rsplit('/', 1)[0] if '/' in out_path else '.'
    movable = set(line.strip() for line in open(f"{folder}/movable.txt") if line.strip())
    for name, _ in edit_special:
        if name not in routed_special:
            fail(f"special net {name} is missing after routing")

    def wired(text):
        head, properties, wiring = split_wiring(text)
        rule = properties.get('NONDEFAULTRULE', [None])[0]
        return sorted(wiring_shapes(text.split()[1], wiring, widths, vias, rules.get(rule, {}))) if wiring else []

    nets, moved = [], []
    held = 0
    for name, text in edit_nets.items():
        if name in movable:
            if name not in routed_nets:
                fail(f"movable net {name} is missing after routing")
            if wired(routed_nets[name]) == wired(text):
                nets.append((name, text))
                held += 1
            else:
                nets.append((name, routed_nets[name]))
                moved.append(name)
        elif name in routed_nets:
            nets.append((name, routed_nets[name]))
        elif name in routed_special:
            nets.append((name, text))
            held += 1
        else:
            fail(f"net {name} is missing after routing")
    added = [(name, text) for name, text in routed_nets.items() if name not in edit_nets]
    nets.extend(added)
    extra = set(routed_special) - set(edit_nets) - set(n for n, _ in edit_special)
    if extra:
        fail(f"special nets that the edit did not have: {sorted(extra)[:3]}")
    lines = routed.lines
    start_s, end_s = routed.sections['SPECIALNETS']
    start_n, end_n = routed.sections['NETS']
    out = (lines[:start_s] + [f"SPECIALNETS {len(edit_special)} ;"] + [t for _, t in edit_special]
           + lines[end_s:start_n] + [f"NETS {len(nets)} ;"] + [t for _, t in nets] + lines[end_n:])
    open(out_path, 'w').write('\n'.join(out))
    open(f"{folder}/moved.txt", 'w').write(''.join(f"{name}\n" for name in moved))
    print(f"held_wires: {held} nets keep their wiring word for word, "
          f"{len(nets) - held - len(added) - len(moved)} routed, {len(moved)} movable nets moved, "
          f"{len(added)} new nets")


if __name__ == '__main__':
    if len(sys.argv) == 8 and sys.argv[1] == 'split':
        split(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == 'splice':
        splice(*sys.argv[2:])
    else:
        fail(__doc__)
