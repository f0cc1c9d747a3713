"""Wire order for the nets whose extraction splits.

OpenRCX orders each net's routing into a tree (odb's orderWires) before it extracts. On a few nets of
the detailed router's output that tree stops at a point that another branch of the same net has already
reached, so the net's resistors form two parts and its far pins get no parasitics. This script finds such
nets in a SPEF, writes each one's wiring again as one tree, from the same segments, vias and patches, so
that the extractor takes it as it stands, and checks that the geometry has not changed.

  wire_order.py split SPEF               names the nets whose resistors leave a pin apart from the others
  wire_order.py check SPEF               the same, and fails when there is one
  wire_order.py encode DEF TERMS OUT     writes the dbWireEncoder commands for the nets in TERMS to OUT
  wire_order.py same DEF_IN DEF_OUT NETS fails unless each net in the file NETS has the same wiring in both
  wire_order.py plain DEF NETS OUT       writes the nets in the file NETS back as the router writes them,
                                         each segment, via and patch a path of its own

A net written as one tree keeps its junctions in the database. The detailed router does not read them
back as they are: in revision B's ECO, which routes on revision A's final database, net9531 lost its
branch to two pins. The ECO therefore writes such nets back as plain paths before it routes.
"""
import re
import sys


def fail(message):
    sys.exit('wire_order: ' + message)


# SPEF

def spef_nets(path):
    """Yields (name, pins, resistor ends) for each *D_NET."""
    names = {}
    section = None
    name = pins = res = None
    with open(path) as file:
        for line in file:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                if line.startswith('*') and not line.startswith(('*PORTS', '*D_NET', '*POWER', '*GROUND')):
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith('*D_NET'):
                name, pins, res, section = line.split()[1], [], [], 'net'
            elif line.startswith('*CONN'):
                section = 'conn'
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*END'):
                if name is None:
                    fail(f'{path}: *END without *D_NET')
                yield names.get(name, name), pins, res
                name, section = None, None
            elif section == 'conn' and line.startswith(('*I', '*P')):
                pins.append(line.split()[1])
            elif section == 'res' and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail(f'{path}: unread resistor line: {line.strip()}')
                res.append((fields[1], fields[2]))
    if name is not None:
        fail(f'{path}: {name} has no *END')


def split_nets(path):
    split = []
    count = 0
    for name, pins, res in spef_nets(path):
        count += 1
        if len(pins) < 2:
            continue
        parent = {}

        def find(node):
            parent.setdefault(node, node)
            while parent[node] != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node
        for a, b in res:
            parent[find(a)] = find(b)
        if len({find(pin) for pin in pins}) > 1:
            split.append(name)
    if count == 0:
        fail(f'{path}: no *D_NET')
    return split, count


# DEF

WIDTH = {'Metal1': 160, 'Metal2': 200, 'Metal3': 200, 'Metal4': 200, 'Metal5': 200,
         'TopMetal1': 1640, 'TopMetal2': 2000}


def via_layers(via):
    match = re.match(r'Via(\d)_', via)
    if match:
        k = int(match.group(1))
        return f'Metal{k}', f'Metal{k + 1}'
    if via.startswith('TopVia1'):
        return 'Metal5', 'TopMetal1'
    if via.startswith('TopVia2'):
        return 'TopMetal1', 'TopMetal2'
    fail(f'unknown via {via}')


def def_wiring(path, wanted):
    """Segments, vias and patches of each wanted net, from the DEF's NETS section."""
    with open(path) as file:
        text = file.read()
    start = text.find('\nNETS ')
    end = text.find('\nEND NETS', start)
    if start < 0 or end < 0:
        fail(f'{path}: no NETS section')
    found = {}
    for block in text[start:end].split(';'):
        match = re.match(r'\s*-\s+(\S+)', block)
        if not match or match.group(1) not in wanted:
            continue
        name = match.group(1)
        extra = re.findall(r'\+\s+(\w+)', block)
        if set(extra) - {'USE', 'ROUTED'}:
            fail(f'{path}: {name} has {sorted(set(extra) - {"USE", "ROUTED"})}, which this script does not write')
        segments, vias, rects = [], [], []
        if 'ROUTED' in extra:
            body = block[block.index('+ ROUTED') + 8:]
            for path_text in re.split(r'\bNEW\b', body):
                tokens = path_text.replace('(', ' ( ').replace(')', ' ) ').split()
                if not tokens:
                    continue
                layer, i, last = tokens[0], 1, None
                if layer not in WIDTH:
                    fail(f'{path}: {name}: unknown layer {layer}')
                while i < len(tokens):
                    token = tokens[i]
                    if token == '(':
                        j = tokens.index(')', i)
                        values = tokens[i + 1:j]
                        if len(values) != 2:
                            fail(f'{path}: {name}: point with extension or mask: {values}')
                        x = last[0] if values[0] == '*' else int(values[0])
                        y = last[1] if values[1] == '*' else int(values[1])
                        if last is not None and (x, y) != last:
                            if x != last[0] and y != last[1]:
                                fail(f'{path}: {name}: diagonal segment')
                            segments.append((layer, last, (x, y)))
                        last = (x, y)
                        i = j + 1
                    elif token == 'RECT':
                        j = tokens.index(')', i + 1)
                        box = tuple(int(v) for v in tokens[i + 2:j])
                        if len(box) != 4 or last is None:
                            fail(f'{path}: {name}: unread patch')
                        rects.append((layer, last, box))
                        i = j + 1
                    elif token.startswith(('Via', 'TopVia')):
                        low, high = via_layers(token)
                        if layer not in (low, high) or last is None:
                            fail(f'{path}: {name}: via {token} on {layer}')
                        vias.append((token, last, low, high))
                        layer = high if layer == low else low
                        i += 1
                    else:
                        fail(f'{path}: {name}: unread token {token}')
        found[name] = (segments, vias, rects)
    missing = set(wanted) - set(found)
    if missing:
        fail(f'{path}: nets not found: {sorted(missing)}')
    return found


def geometry(wiring):
    """The wiring as merged intervals on each track, absolute patches and vias."""
    lines = {}
    for layer, a, b in wiring[0]:
        h = WIDTH[layer] // 2
        if a[1] == b[1]:
            key, lo, hi = (layer, 'h', a[1]), min(a[0], b[0]) - h, max(a[0], b[0]) + h
        else:
            key, lo, hi = (layer, 'v', a[0]), min(a[1], b[1]) - h, max(a[1], b[1]) + h
        lines.setdefault(key, []).append((lo, hi))
    merged = {}
    for key, spans in lines.items():
        out = []
        for lo, hi in sorted(spans):
            if out and lo <= out[-1][1]:
                out[-1] = (out[-1][0], max(out[-1][1], hi))
            else:
                out.append((lo, hi))
        merged[key] = out
    rects = sorted((layer, x + b[0], y + b[1], x + b[2], y + b[3]) for layer, (x, y), b in wiring[2])
    vias = sorted((via, point) for via, point, _, _ in wiring[1])
    return merged, rects, vias


# Encoding

def read_terms(path):
    """Pin points from the extractor's own order: net NAME, then term lines KIND NAME PIN X Y LAYER DIR."""
    nets, order = {}, []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'net' and len(fields) == 2:
                order.append(fields[1])
                nets[fields[1]] = []
            elif fields[0] in ('iterm', 'bterm') and len(fields) == 7 and order:
                kind, inst, pin, x, y, layer, direction = fields
                if not (inst.startswith('{') and inst.endswith('}')):
                    fail(f'{path}: unread name: {inst}')
                inst = inst[1:-1]
                nets[order[-1]].append((kind, inst, pin, (int(x), int(y), layer), direction))
            elif fields[0] == 'pin' and len(fields) == 8 and order:
                # a pin that the extractor's order left out, with its box
                _, inst, pin, xl, yl, xh, yh, direction = fields
                if not (inst.startswith('{') and inst.endswith('}')):
                    fail(f'{path}: unread name: {inst}')
                kind = 'bterm' if pin == '-' else 'iterm'
                nets[order[-1]].append((kind, inst[1:-1], pin, (int(xl), int(yl), int(xh), int(yh)), direction))
            else:
                fail(f'{path}: unread line: {line.strip()}')
    return order, nets


def encode(name, wiring, terms):
    segments, vias, rects = wiring
    nodes = set()
    for layer, a, b in segments:
        nodes.add((a[0], a[1], layer))
        nodes.add((b[0], b[1], layer))
    for via, (x, y), low, high in vias:
        nodes.add((x, y, low))
        nodes.add((x, y, high))
    for layer, (x, y), _ in rects:
        nodes.add((x, y, layer))
    # A pin that the extractor's order left out joins the wire at the via landing inside its box, on the
    # via's lower layer (the cell's pin layer).
    placed = []
    for kind, inst, pin, where, direction in terms:
        if len(where) == 4:
            xl, yl, xh, yh = where
            landings = sorted((x, y, low) for via, (x, y), low, high in vias
                              if xl <= x <= xh and yl <= y <= yh and low == 'Metal1')
            if not landings:
                fail(f'{name}: no via lands inside the box of {inst}/{pin}')
            where = landings[0]
        placed.append((kind, inst, pin, where, direction))
    terms = placed
    for term in terms:
        nodes.add(term[3])
    # A node inside a segment on its layer splits the segment there.
    edges = {}

    def link(a, b, kind):
        edges.setdefault(a, []).append((b, kind))
        edges.setdefault(b, []).append((a, kind))
    on_layer = {}
    for node in nodes:
        on_layer.setdefault(node[2], []).append(node)
    for index, (layer, a, b) in enumerate(segments):
        if a[1] == b[1]:
            inner = sorted({n[0] for n in on_layer[layer] if n[1] == a[1] and min(a[0], b[0]) <= n[0] <= max(a[0], b[0])})
            points = [(x, a[1]) for x in inner]
        else:
            inner = sorted({n[1] for n in on_layer[layer] if n[0] == a[0] and min(a[1], b[1]) <= n[1] <= max(a[1], b[1])})
            points = [(a[0], y) for y in inner]
        for p, q in zip(points, points[1:]):
            link((p[0], p[1], layer), (q[0], q[1], layer), ('seg', index))
    for index, (via, (x, y), low, high) in enumerate(vias):
        link((x, y, low), (x, y, high), ('via', index, via))
    drivers = [t for t in terms if (t[0] == 'iterm' and t[4] == 'OUTPUT') or (t[0] == 'bterm' and t[4] == 'INPUT')]
    if len(drivers) != 1:
        fail(f'{name}: {len(drivers)} drivers among the pins the extractor placed')
    root = drivers[0][3]
    seen = {root}
    stack = [root]
    while stack:
        node = stack.pop()
        for other, _ in edges.get(node, []):
            if other not in seen:
                seen.add(other)
                stack.append(other)
    if seen != nodes:
        fail(f'{name}: the wiring itself is open at {sorted(nodes - seen)[:4]}')
    terms_at, rects_at = {}, {}
    for term in terms:
        terms_at.setdefault(term[3], []).append(term)
    for layer, (x, y), box in rects:
        rects_at.setdefault((x, y, layer), []).append(box)

    lines = [f'# {name}', f'set w [wire_order_wire {name}]', 'set e [odb::dbWireEncoder]', '$e begin $w']
    jid = {}
    counter = [0]
    used = set()

    def arrive(node, op):
        counter[0] += 1
        jid[node] = f'j{counter[0]}'
        lines.append(f'set j{counter[0]} [{op}]')
        for kind, inst, pin, _, _ in terms_at.get(node, []):
            if kind == 'iterm':
                lines.append(f'$e addITerm [wire_order_iterm {{{inst}}} {pin}]')
            else:
                lines.append(f'$e addBTerm [wire_order_bterm {{{inst}}}]')
        for box in rects_at.get(node, []):
            lines.append('$e addRect %d %d %d %d' % box)

    def step(other, kind):
        if kind[0] == 'seg':
            return f'$e addPoint {other[0]} {other[1]}'
        return f'$e addTechVia [wire_order_via {kind[2]}]'

    lines.append(f'$e newPath [wire_order_layer {root[2]}] ROUTED')
    arrive(root, f'$e addPoint {root[0]} {root[1]}')
    done = {root}
    pending = []

    def take(node):
        """Moves on from node along its first edge to a node not yet written; None when there is none."""
        nexts = [(o, k) for o, k in edges.get(node, []) if o not in done]
        if not nexts:
            return None
        other, kind = nexts[0]
        if len(nexts) > 1:
            pending.append(node)
        used.add((min(node, other), max(node, other), kind))
        done.add(other)
        return other, kind

    def walk(node):
        while True:
            move = take(node)
            if move is None:
                return
            arrive(move[0], step(*move))
            node = move[0]

    walk(root)
    while pending:
        node = pending.pop()
        if not [o for o, _ in edges.get(node, []) if o not in done]:
            continue
        lines.append(f'$e newPath ${jid[node]}')
        move = take(node)
        arrive(move[0], step(*move))
        walk(move[0])
    # Edges off the tree (loops, doubled vias) keep their metal as paths that end where they meet the tree.
    for node, links in sorted(edges.items()):
        for other, kind in links:
            key = (min(node, other), max(node, other), kind)
            if key in used:
                continue
            used.add(key)
            lines.append(f'$e newPath ${jid[node]}')
            lines.append(step(other, kind))
    lines.append('$e end')
    lines.append(f'wire_order_done {name}')
    return lines


def main():
    if len(sys.argv) < 2:
        fail(__doc__)
    mode = sys.argv[1]
    if mode in ('split', 'check') and len(sys.argv) == 3:
        split, count = split_nets(sys.argv[2])
        for name in split:
            print(name)
        if mode == 'check':
            if split:
                fail(f'{len(split)} of {count} nets extract in parts: {" ".join(split[:20])}')
            print(f'wire_order: all {count} nets of {sys.argv[2]} extract whole')
    elif mode == 'encode' and len(sys.argv) == 5:
        order, terms = read_terms(sys.argv[3])
        wiring = def_wiring(sys.argv[2], set(order)) if order else {}
        lines = [f'# Generated by flow/wire_order.py from {sys.argv[2]} and {sys.argv[3]}; {len(order)} nets']
        for name in order:
            lines += encode(name, wiring[name], terms[name])
        with open(sys.argv[4], 'w') as file:
            file.write('\n'.join(lines) + '\n')
        print(f'wire_order: {len(order)} nets to write as one tree')
    elif mode == 'plain' and len(sys.argv) == 5:
        with open(sys.argv[3]) as file:
            names = file.read().split()
        wiring = def_wiring(sys.argv[2], set(names)) if names else {}
        lines = [f'# Generated by flow/wire_order.py plain from {sys.argv[2]} and {sys.argv[3]}; {len(names)} nets']
        for name in names:
            segments, vias, rects = wiring[name]
            lines += [f'# {name}', f'set w [wire_order_wire {name}]', 'set e [odb::dbWireEncoder]', '$e begin $w']
            for layer, a, b in segments:
                lines += [f'$e newPath [wire_order_layer {layer}] ROUTED', f'$e addPoint {a[0]} {a[1]}',
                          f'$e addPoint {b[0]} {b[1]}']
            for via, (x, y), low, high in vias:
                lines += [f'$e newPath [wire_order_layer {low}] ROUTED', f'$e addPoint {x} {y}',
                          f'$e addTechVia [wire_order_via {via}]']
            for layer, (x, y), box in rects:
                lines += [f'$e newPath [wire_order_layer {layer}] ROUTED', f'$e addPoint {x} {y}',
                          '$e addRect %d %d %d %d' % box]
            lines += ['$e end', f'wire_order_plain {name}']
        with open(sys.argv[4], 'w') as file:
            file.write('\n'.join(lines) + '\n')
        print(f'wire_order: {len(names)} nets to write back as plain paths')
    elif mode == 'same' and len(sys.argv) == 5:
        with open(sys.argv[4]) as file:
            names = file.read().split()
        # The final stage gives names that start with a digit the prefix n_.
        renamed = {name: 'n_' + name if name[:1].isdigit() else name for name in names}
        before = def_wiring(sys.argv[2], set(names))
        after = def_wiring(sys.argv[3], set(renamed.values()))
        for name in names:
            if geometry(before[name]) != geometry(after[renamed[name]]):
                fail(f'{name}: the wiring in {sys.argv[3]} differs from {sys.argv[2]}')
        print(f'wire_order: {len(names)} rewritten nets keep their wiring')
    else:
        fail(__doc__)


if __name__ == '__main__':
    main()
