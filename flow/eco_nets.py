#!/usr/bin/env python3
"""Finds the nets of revision A's final netlist that revision B's gates attach to, by their function.

Synthesis leaves few RTL names inside the MAC tree and the vector lanes, so each net is found by random
simulation: the netlist is evaluated from random register values and every net's signature is compared
with the RTL signal it should carry. The result is a Tcl file of net names for eco_edit.tcl. A signal that
is not found stops the script.
"""
import argparse
import os
import random
import re
import sys

LIBERTY = os.path.join(os.environ.get('PDK_ROOT', ''),
                       'ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib')
WIDTH = 1024


# Netlist dump (eco_dump.tcl)

def tcl_words(text):
    words, index = [], 0
    while index < len(text):
        while index < len(text) and text[index] == ' ':
            index += 1
        if index >= len(text):
            break
        if text[index] == '{':
            depth, end = 1, index + 1
            while depth:
                depth += {'{': 1, '}': -1}.get(text[end], 0)
                end += 1
            words.append(text[index + 1:end - 1])
        else:
            end = index
            while end < len(text) and text[end] != ' ':
                end += 1
            words.append(text[index:end])
        index = end
    return words


def plain(name):
    return name.replace('\\', '')


class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.inputs = []
        for line in open(path):
            words = tcl_words(line.rstrip('\n'))
            if words[0] == 'I':
                pins = tcl_words(words[5])
                conns = {pins[k]: (pins[k + 1], plain(pins[k + 2])) for k in range(0, len(pins), 3)}
                self.insts[plain(words[1])] = (words[2], conns)
            elif words[0] == 'B' and words[2] == 'INPUT':
                self.inputs.append(plain(words[3]))
        if not self.insts:
            sys.exit('eco_nets: FAIL empty netlist dump %s' % path)
        self.driver = {}
        self.registers = {}
        # A flop set at reset is mapped onto the kit's reset flop with inverters around it, so its Q is the
        # inverse of the register
        self.set_registers = set()
        for inst, (master, conns) in self.insts.items():
            for pin, (direction, net) in conns.items():
                if direction == 'OUTPUT':
                    self.driver[net] = inst
            if 'sdfrbp' in master:
                self.registers[inst.split('$')[0]] = (conns['Q'][1], conns['D'][1])
                if re.search(r'\$_DFFE?_[PN]{2}1', inst):
                    self.set_registers.add(inst.split('$')[0])

    def q(self, register):
        if register not in self.registers:
            sys.exit('eco_nets: FAIL register %s not in the netlist' % register)
        return self.registers[register][0]

    def d(self, register):
        self.q(register)
        return self.registers[register][1]


def liberty_functions():
    functions, cell, pin = {}, None, None
    for line in open(LIBERTY):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            functions.setdefault(cell, {})[pin] = match.group(1)
    if not functions:
        sys.exit('eco_nets: FAIL no cell functions read from %s' % LIBERTY)
    return functions


COMPILED = {}


def gate_function(functions, master, pin):
    if (master, pin) not in COMPILED:
        text = functions[master][pin].replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
        text = re.sub(r'([A-Za-z_]\w*)', lambda match: 'v["%s"]' % match.group(1), text)
        COMPILED[(master, pin)] = eval('lambda v, m: (%s) & m' % text)
    return COMPILED[(master, pin)]


def is_gate(functions, master):
    return master in functions and not master.startswith('sg13g2_tie') and \
        not any(kind in master for kind in ('sdf', 'dfr', 'dll', 'lgcp'))


def simulate(netlist, seed, fixed):
    """Register outputs, macro outputs and inputs random (or fixed); every gate evaluated."""
    functions = liberty_functions()
    mask = (1 << WIDTH) - 1
    generator = random.Random(seed)
    value = {}
    gates = []
    for inst, (master, conns) in sorted(netlist.insts.items()):
        outputs = [net for direction, net in conns.values() if direction == 'OUTPUT']
        if not outputs:
            continue
        if master.startswith('sg13g2_tiehi'):
            value.update({net: mask for net in outputs})
        elif master.startswith('sg13g2_tielo'):
            value.update({net: 0 for net in outputs})
        elif is_gate(functions, master):
            gates.append(inst)
        else:
            for net in outputs:
                random_value = generator.getrandbits(WIDTH)
                value[net] = fixed.get(net, random_value)
    for net in sorted(netlist.inputs):
        value[net] = generator.getrandbits(WIDTH)
    waiting = {}
    users = {}
    for inst in gates:
        master, conns = netlist.insts[inst]
        missing = [net for direction, net in conns.values() if direction == 'INPUT' and net not in value]
        waiting[inst] = len(missing)
        for net in missing:
            users.setdefault(net, []).append(inst)
    ready = [inst for inst in gates if waiting[inst] == 0]
    while ready:
        inst = ready.pop()
        master, conns = netlist.insts[inst]
        inputs = {pin: value[net] for pin, (direction, net) in conns.items() if direction == 'INPUT'}
        for pin, (direction, net) in conns.items():
            if direction != 'OUTPUT':
                continue
            value[net] = gate_function(functions, master, pin)(inputs, mask)
            for user in users.get(net, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    stuck = [inst for inst in gates if waiting[inst] > 0]
    if stuck:
        sys.exit('eco_nets: FAIL %d gates could not be evaluated (a loop?)' % len(stuck))
    return value, mask


# Bit-sliced arithmetic: a number is a list of signatures, LSB first

def add(a, b, width, carry=0):
    out = []
    for bit in range(width):
        out.append(a[bit] ^ b[bit] ^ carry)
        carry = (a[bit] & b[bit]) | (a[bit] & carry) | (b[bit] & carry)
    return out, carry


def compress(a, b, c):
    total = [a[i] ^ b[i] ^ c[i] for i in range(40)]
    majority = [(a[i] & b[i]) | (a[i] & c[i]) | (b[i] & c[i]) for i in range(40)]
    return total, [0] + majority[:39]


def strength(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None:
        return 0
    match = re.search(r'_(\d+)$', netlist.insts[driver][0])
    return int(match.group(1)) if match else 0


class Finder:
    def __init__(self, netlist, value, mask, report):
        self.netlist = netlist
        self.value = value
        self.mask = mask
        self.report = report
        self.index = {}
        for net, signature in value.items():
            self.index.setdefault(signature, []).append(net)

    def lookup(self, signature):
        """Nets with this signature, then nets with its complement, the strongest driver first, since a tap
        on a strongly driven net slows that net's paths least."""
        def order(nets):
            return sorted(nets, key=lambda net: (-strength(self.netlist, net), net))
        return order(self.index.get(signature, [])), order(self.index.get(~signature & self.mask, []))

    def one(self, name, signature, allow_inverted=True):
        same, inverted = self.lookup(signature)
        if signature in (0, self.mask):
            sys.exit('eco_nets: FAIL %s is constant in the stimulus' % name)
        if same:
            self.report.append((name, same[0], 'same'))
            return same[0], False
        if inverted and allow_inverted:
            self.report.append((name, inverted[0], 'inverted'))
            return inverted[0], True
        return None, None


def mac_nets(netlist, seed):
    """Cycle B of the MAC loop: the adder's carry-save inputs, total bit 12, the saturation selects."""
    registers = netlist.registers
    value, mask = simulate(netlist, seed, {})

    def bits(name, width):
        return [value[registers['%s[%d]' % (name, i)][0]] if '%s[%d]' % (name, i) in registers else 0
                for i in range(width)]

    # Synthesis dropped the carry-save registers' constant low bits and kept the rest under shifted names
    # (product_carry[p][k] holds bit k + 1), and kept three of cycle B's first XORs as registers.
    products = []
    for pair in range(4):
        total = bits('u_mac_engine.product_sum[%d]' % pair, 33)
        kept = bits('u_mac_engine.product_carry[%d]' % pair, 33)
        carry = [0, 0] + kept[1:32]
        if pair == 2:
            total[0] = value[netlist.q('u_mac_engine.level1_sum[40]')]
            total[1] = value[netlist.q('u_mac_engine.level1_sum[41]')]
        if pair == 0:
            total[32] = value[netlist.q('u_mac_engine.level1_sum[112]')]
        products.append((total + [0] * 7, carry + [0] * 7))

    # Each sample's total is chosen, and the accumulator solved for it, so that ties, in-range results and
    # results beside the limits all occur.
    def integers(signatures):
        return [sum(((signatures[i] >> j) & 1) << i for i in range(len(signatures))) for j in range(WIDTH)]

    others = [0] * WIDTH
    for total, carry in products:
        for vector in (total, carry):
            for j, number in enumerate(integers(vector)):
                others[j] += number
    generator = random.Random(seed + 1)
    wanted = []
    for j in range(WIDTH):
        kind = generator.random()
        if kind < 0.45:
            number = (generator.randrange(-32768, 32768) << 12) + generator.choice(
                [0, 0, 0x800, generator.randrange(4096)])
        elif kind < 0.7:
            number = (generator.choice([32767, -32768, 32766, -32767]) << 12) + generator.choice(
                [0, 0x800, 0xfff, 0x1000, -1, 0x1800, generator.randrange(8192) - 4096])
        else:
            number = generator.getrandbits(40)
        wanted.append((number - others[j]) & ((1 << 40) - 1))
    accumulator = [sum(((wanted[j] >> i) & 1) << j for j in range(WIDTH)) for i in range(40)]
    fixed = {netlist.q('u_mac_engine.accumulator[%d]' % i): accumulator[i] for i in range(40)}
    value, mask = simulate(netlist, seed, fixed)

    products = []
    for pair in range(4):
        total = bits('u_mac_engine.product_sum[%d]' % pair, 33)
        kept = bits('u_mac_engine.product_carry[%d]' % pair, 33)
        carry = [0, 0] + kept[1:32]
        if pair == 2:
            total[0] = value[netlist.q('u_mac_engine.level1_sum[40]')]
            total[1] = value[netlist.q('u_mac_engine.level1_sum[41]')]
        if pair == 0:
            total[32] = value[netlist.q('u_mac_engine.level1_sum[112]')]
        products.append((total + [0] * 7, carry + [0] * 7))
    accumulator = bits('u_mac_engine.accumulator', 40)
    (sum0, carry0), (sum1, carry1), (sum2, carry2), (sum3, carry3) = products
    level1 = [compress(sum0, carry0, sum1), compress(carry1, sum2, carry2), compress(sum3, carry3, accumulator)]
    level2 = [compress(level1[0][0], level1[0][1], level1[1][0]), compress(level1[1][1], level1[2][0], level1[2][1])]
    level3 = compress(level2[0][0], level2[0][1], level2[1][0])
    low_sum, low_carry = compress(level3[0], level3[1], level2[1][1])
    total, _ = add(low_sum, low_carry, 40)
    in_range = mask
    all_zero, all_one = mask, mask
    for bit in range(27, 40):
        all_zero &= ~total[bit] & mask
        all_one &= total[bit]
    in_range = all_zero | all_one
    saturate_high = ~in_range & ~total[39] & mask
    saturate_low = ~in_range & total[39]

    # the golden model must reproduce the netlist's result before anything is taken from it
    for k in range(16):
        bit = (saturate_high & (mask if k < 15 else 0)) | (saturate_low & (mask if k == 15 else 0)) \
            | (in_range & total[12 + k])
        if value.get('u_mac_engine.result[%d]' % k) != bit:
            sys.exit('eco_nets: FAIL the model of cycle B does not reproduce result[%d]' % k)

    report = []
    finder = Finder(netlist, value, mask, report)
    found = {}

    def need(name, signature):
        net, inverted = finder.one(name, signature)
        if net is None:
            sys.exit('eco_nets: FAIL no net carries %s' % name)
        found[name] = (net, inverted)

    # Tie terms. The carry-save pair has zero carry bits 0 and 1, so the low 12 bits of the sum are zero
    # exactly when sum bits 0, 1 and the propagate of bit 2 are zero and each propagate of bits 3..11
    # equals the OR of the pair one place below.
    if low_carry[0] != 0 or low_carry[1] != 0:
        sys.exit('eco_nets: FAIL carry bits 0 and 1 of the adder inputs are not zero')
    for bit in range(3, 12):
        need('propagate%d' % bit, low_sum[bit] ^ low_carry[bit])
    for bit in range(3, 12):
        name = 'or%d' % (bit - 1)
        net, inverted = finder.one(name, low_sum[bit - 1] | low_carry[bit - 1])
        if net is None:
            need('sum%d' % (bit - 1), low_sum[bit - 1])
            need('carry%d' % (bit - 1), low_carry[bit - 1])
        else:
            found[name] = (net, inverted)
    for bit in (0, 1, 2):
        net, inverted = finder.one('sum%d' % bit, low_sum[bit] if bit < 2 else low_sum[2] ^ low_carry[2])
        if net is not None:
            found['low%d' % bit] = (net, inverted)
            continue
        # an XOR of two existing nets
        pair = find_xor(netlist, value, mask, low_sum[bit] if bit < 2 else low_sum[2] ^ low_carry[2],
                        netlist.d('u_mac_engine.accumulator[%d]' % bit))
        if pair is None:
            sys.exit('eco_nets: FAIL no net or XOR of two nets carries adder bit %d' % bit)
        found['low%d_a' % bit] = (pair[0], False)
        found['low%d_b' % bit] = (pair[1], pair[2])
        report.append(('low%d' % bit, '%s ^ %s' % pair[:2], 'inverted' if pair[2] else 'same'))

    need('total12', total[12])

    # result bit 0 is NAND2(NAND3(a, b, total12), !saturate_high) in revision A; a & b is !saturate_low
    # there, so NAND3(a, b, !saturate_high) is the saturation event
    gate = netlist.driver.get('u_mac_engine.result[0]')
    master, conns = netlist.insts[gate]
    inner = [net for pin, (direction, net) in conns.items() if direction == 'INPUT']
    inner_gate = None
    for net in inner:
        driver = netlist.driver.get(net)
        if driver and netlist.insts[driver][0].startswith('sg13g2_nand3') and \
                found['total12'][0] in [n for d, n in netlist.insts[driver][1].values()]:
            inner_gate = driver
    if inner_gate is None:
        sys.exit('eco_nets: FAIL result[0] is not NAND2(NAND3(., ., total12), .) as expected')
    inner_conns = netlist.insts[inner_gate][1]
    not_high = [net for net in inner if netlist.driver.get(net) != inner_gate][0]
    if value[not_high] != (~saturate_high & mask):
        sys.exit('eco_nets: FAIL the second input of result[0] is not !saturate_high')
    selects = [net for pin, (direction, net) in sorted(inner_conns.items())
               if direction == 'INPUT' and net != found['total12'][0]]
    event = ~(value[selects[0]] & value[selects[1]] & value[not_high]) & mask
    if event != (saturate_high | saturate_low):
        sys.exit('eco_nets: FAIL NAND3 of the result selects is not the saturation event')
    found['result0_gate'] = (inner_gate, False)
    found['result0_pin'] = ([pin for pin, (direction, net) in inner_conns.items()
                             if net == found['total12'][0]][0], False)
    # The three are taken where result bit 0 takes them. Taps on other copies were tried: on the gate ahead
    # of a buffer chain cycle B lost 0.03 ns more, and on the last copies 0.009 ns more (runs/11).
    select_a, select_b = selects

    # !saturate_high is tapped on its most strongly driven copy below the fanout limit, since its copy at
    # result bit 0 already has eight loads
    def loads(net):
        return sum(1 for inst, (master, conns) in netlist.insts.items()
                   for direction, other in conns.values() if other == net and direction == 'INPUT')
    not_high = [copy for copy in finder.lookup(value[not_high])[0] if loads(copy) < 8][0]
    found['select_a'] = (select_a, False)
    found['select_b'] = (select_b, False)
    found['not_high'] = (not_high, False)
    report += [('saturation event', 'NAND3(%s, %s, %s)' % (select_a, select_b, not_high), 'same')]

    load_init = value[netlist.q('u_mac_engine.a_valid')] & value[netlist.q('u_mac_engine.a_control[17]')]
    need('load_init', load_init)
    found['accumulator11_d'] = (netlist.d('u_mac_engine.accumulator[11]'), False)
    return found, report


def find_xor(netlist, value, mask, target, root):
    cone, stack = set(), [root]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = netlist.driver.get(net)
        if driver is None or 'sdfrbp' in netlist.insts[driver][0]:
            continue
        stack += [net for direction, net in netlist.insts[driver][1].values() if direction == 'INPUT']
    nets = sorted(net for net in cone if net in value)
    for i, first in enumerate(nets):
        for second in nets[i + 1:]:
            x = value[first] ^ value[second]
            if x == target:
                return first, second, False
            if x == ~target & mask:
                return first, second, True
    return None


LANE_REGISTERS = [('value', 16), ('dual', 16), ('stage1_sum', 16), ('new_slack', 16), ('stage1_value', 16),
                  ('stage1_slack', 16), ('new_dual', 16), ('weighted', 20), ('product', 20)]
EDGES = [0, 1, -1, 2, -2, 0x7fff, -0x8000, 0x7ffe, -0x7fff, 0x4000, -0x4000]


def lane_corners(netlist, seed):
    """Lane register values drawn around one random value per sample, so that operands are often equal,
    opposite, sum or differ to a saturation limit, or sit at a limit."""
    generator = random.Random(seed)
    columns = {}
    for sample in range(WIDTH):
        pivot = generator.randrange(-0x8000, 0x8000)
        for lane in range(4):
            for name, width in LANE_REGISTERS:
                kind = generator.randrange(6)
                offset = generator.randrange(-2, 3)
                if kind == 0:
                    number = generator.getrandbits(width)
                elif kind == 1:
                    number = pivot + offset
                elif kind == 2:
                    number = -pivot + offset
                elif kind == 3:
                    number = generator.choice([0x7fff, -0x8000, 0x8000, -0x8001]) - pivot + offset
                elif kind == 4:
                    number = generator.choice(EDGES)
                else:
                    number = generator.choice([pivot, 0]) + generator.choice(EDGES)
                number &= (1 << width) - 1
                for bit in range(width):
                    net = netlist.q('u_vector_unit.g_lane[%d].u_lane.%s[%d]' % (lane, name, bit))
                    columns[net] = columns.get(net, 0) | (((number >> bit) & 1) << sample)
    return columns


def lane_nets(netlist, seed):
    """The saturation selects of the four vector lanes."""
    # A net is taken only if it matches on uniform random registers and on corner values both. On uniform
    # values alone two operands are never equal, and lane 3's low primal select matched a net that is also
    # true for equal operands.
    uniform, uniform_mask = simulate(netlist, seed, {})
    corner, corner_mask = simulate(netlist, seed, lane_corners(netlist, seed + 1))
    value = {net: uniform[net] | (corner[net] << WIDTH) for net in uniform}
    mask = uniform_mask | (corner_mask << WIDTH)
    report = []
    finder = Finder(netlist, value, mask, report)

    def register(name, width):
        return [value[netlist.q('%s[%d]' % (name, i))] for i in range(width)]

    def widen(number, width):
        return number + [number[-1]] * (width - len(number))

    def invert(number):
        return [~bit & mask for bit in number]

    def saturation(a, b, subtract):
        a, b = widen(a, 17), widen(b, 17)
        total, _ = add(a, invert(b) if subtract else b, 17, mask if subtract else 0)
        overflow = total[16] ^ total[15]
        return overflow, overflow & ~total[16] & mask, overflow & total[16]

    # The dual update and the primal and change residuals count only with stage1_project, which synthesis
    # keeps in lane 0 for all four lanes. Where no net or pair of nets carries such a select, the select
    # ANDed with stage1_project will do.
    qualified = {'dual_update', 'primal', 'change'}
    project = value[netlist.q('u_vector_unit.g_lane[0].u_lane.stage1_project')]

    found = {}
    for lane in range(4):
        base = 'u_vector_unit.g_lane[%d].u_lane.' % lane
        value_word = register(base + 'value', 16)
        dual = register(base + 'dual', 16)
        stage1_sum = register(base + 'stage1_sum', 16)
        new_slack = register(base + 'new_slack', 16)
        stage1_value = register(base + 'stage1_value', 16)
        stage1_slack = register(base + 'stage1_slack', 16)
        new_dual = register(base + 'new_dual', 16)
        weighted = widen(register(base + 'weighted', 20), 22)
        product = widen(register(base + 'product', 20), 22)
        negated, _ = add(invert(weighted), [0] * 22, 22, mask)
        cost, _ = add(negated, invert(product), 22, mask)
        too_high, too_low = 0, 0
        for bit in range(15, 21):
            too_high |= cost[bit]
            too_low |= ~cost[bit] & mask
        cost_high = ~cost[21] & too_high & mask
        cost_low = cost[21] & too_low
        sources = {
            'sum': saturation(value_word, dual, False),
            'dual_update': saturation(stage1_sum, new_slack, True),
            'primal': saturation(stage1_value, new_slack, True),
            'change': saturation(new_slack, stage1_slack, True),
            'penalty': saturation(new_slack, new_dual, True),
            'cost': (cost_high | cost_low, cost_high, cost_low),
        }
        for source, (overflow, high, low) in sources.items():
            name = 'lane%d_%s' % (lane, source)
            net, inverted = finder.one(name, overflow)
            if net is not None:
                found[name] = ('net', net, inverted)
                continue
            parts = []
            for part, signature in (('high', high), ('low', low)):
                net, inverted = finder.one('%s_%s' % (name, part), signature)
                if net is None:
                    roots = [netlist.d('%s%s[%d]' % (base, target, bit))
                             for target in ('new_dual', 'stage2_primal', 'stage2_change', 'stage3_difference',
                                            'new_slack')
                             for bit in range(15 if target.startswith('stage2') else 16)]
                    pair = find_and(netlist, value, mask, signature, roots)
                    if pair is not None:
                        report.append(('%s_%s' % (name, part), 'AND(%s, %s)' % pair, 'same'))
                        parts.append(('and', pair[0], pair[1]))
                        continue
                    product = None
                    if source in qualified:
                        product = find_product(netlist, value, mask, signature & project, roots)
                    if product is None:
                        sys.exit('eco_nets: FAIL no net carries %s_%s' % (name, part))
                    report.append(('%s_%s' % (name, part), 'AND(%s) with stage1_project' % ', '.join(
                        ('!' if inverted else '') + net for net, inverted in product), 'same'))
                    parts.append(('product', product))
                else:
                    parts.append(('net', net, inverted))
            found[name] = ('split', parts[0], parts[1])
    return found, report


def find_and(netlist, value, mask, target, roots):
    cone, stack = set(), list(roots)
    depth = {root: 0 for root in roots}
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = netlist.driver.get(net)
        if driver is None or 'sdfrbp' in netlist.insts[driver][0] or depth[net] > 10:
            continue
        for direction, child in netlist.insts[driver][1].values():
            if direction == 'INPUT':
                depth[child] = depth[net] + 1
                stack.append(child)
    nets = sorted(net for net in cone if net in value)
    for i, first in enumerate(nets):
        for second in nets[i + 1:]:
            if value[first] & value[second] == target:
                return first, second
    return None


def find_product(netlist, value, mask, target, roots, most=4):
    """Two to four nets of the roots' cones, each taken as it is or inverted, whose AND is the target,
    as [(net, inverted), ...]. Only a net that is 1 wherever the target is can be a factor."""
    cone = set()
    stack = [(root, 0) for root in roots]
    while stack:
        net, depth = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = netlist.driver.get(net)
        if driver is None or 'sdfrbp' in netlist.insts[driver][0] or depth > 10:
            continue
        for direction, child in netlist.insts[driver][1].values():
            if direction == 'INPUT':
                stack.append((child, depth + 1))
    # Nets taken as they are come first, since an inverted one costs an inverter.
    factors = []
    for inverted in (False, True):
        for net in sorted(cone):
            if net not in value:
                continue
            signature = ~value[net] & mask if inverted else value[net]
            if target & ~signature & mask == 0 and signature != mask:
                factors.append((net, inverted, signature))

    def search(start, chosen, product):
        if len(chosen) >= 2 and product == target:
            return chosen
        if len(chosen) == most:
            return None
        for index in range(start, len(factors)):
            net, inverted, signature = factors[index]
            narrower = product & signature
            if narrower != product:
                result = search(index + 1, chosen + [(net, inverted)], narrower)
                if result is not None:
                    return result
        return None

    return search(0, [], mask)


def register_nets(netlist, seed):
    """The read decode of STATUS, and where the flag enters bit 15 of the read data."""
    generator = random.Random(seed)
    addresses = [1 if generator.random() < 0.25 else generator.randrange(64) for j in range(WIDTH)]
    fixed = {netlist.q('read_address[%d]' % bit): sum(((addresses[j] >> bit) & 1) << j for j in range(WIDTH))
             for bit in range(6)}
    value, mask = simulate(netlist, seed, fixed)
    report = []
    finder = Finder(netlist, value, mask, report)
    status = sum((addresses[j] == 1) << j for j in range(WIDTH))
    net, inverted = finder.one('status_read', status)
    if net is None or inverted:
        sys.exit('eco_nets: FAIL no net decodes the STATUS read address')
    found = {'status_read': (net, False)}

    read_found, read_report = read_back(netlist, seed, net)
    found.update(read_found)
    return found, report + read_report


class Cone:
    """The gates of a net's combinational fan-in in evaluation order, the nets that feed them, and each net's
    distance in gates from the root."""
    def __init__(self, netlist, root):
        self.netlist = netlist
        self.functions = liberty_functions()
        self.gates, self.leaves, self.distance = [], set(), {root: 0}
        done, stack = set(), [(root, False)]
        while stack:
            net, expanded = stack.pop()
            driver = netlist.driver.get(net)
            gate = driver is not None and is_gate(self.functions, netlist.insts[driver][0])
            if expanded:
                self.gates.append(driver)
                continue
            if net in done:
                continue
            done.add(net)
            if not gate:
                self.leaves.add(net)
                continue
            stack.append((net, True))
            for direction, child in netlist.insts[driver][1].values():
                if direction == 'INPUT':
                    self.distance[child] = min(self.distance.get(child, len(netlist.insts)),
                                               self.distance[net] + 1)
                    if child not in done:
                        stack.append((child, False))
        # a net reached again later may lie closer to the root
        for inst in reversed(self.gates):
            conns = netlist.insts[inst][1]
            output = min(self.distance[net] for direction, net in conns.values() if direction == 'OUTPUT')
            for direction, net in conns.values():
                if direction == 'INPUT':
                    self.distance[net] = min(self.distance[net], output + 1)

    def pins(self):
        for inst in self.gates:
            for pin, (direction, net) in sorted(self.netlist.insts[inst][1].items()):
                if direction == 'INPUT':
                    yield inst, pin, net

    def evaluate(self, leaves, mask, pins=None):
        value = dict(leaves)
        pins = pins or {}
        for inst in self.gates:
            master, conns = self.netlist.insts[inst]
            inputs = {pin: pins.get((inst, pin), value[net])
                      for pin, (direction, net) in conns.items() if direction == 'INPUT'}
            for pin, (direction, net) in conns.items():
                if direction == 'OUTPUT':
                    value[net] = gate_function(self.functions, master, pin)(inputs, mask)
        return value


READ_SAMPLES = 16384


def read_back(netlist, seed, status_net):
    """The point where the saturation flag enters bit 15 of the read value, found by simulating the next
    state of read_data[15] with the change made there."""
    d_net, q_net = netlist.d('read_data[15]'), netlist.q('read_data[15]')
    cone = Cone(netlist, d_net)
    status_cone = Cone(netlist, status_net)
    mask = (1 << READ_SAMPLES) - 1
    generator = random.Random(seed)

    # Bit 15 of each address. RESIDUALS reads residual_primal's bit 15, a magnitude's sign that is always 0,
    # and its flop is gone from the netlist.
    sources = {4: 'cfg_tol_primal[15]', 5: 'cfg_rho[15]', 33: 'u_regs.solve_cycles[15]'}
    sources.update({6 + pair: 'cfg_q[%d]' % (32 * pair + 15) for pair in range(6)})
    sources.update({12 + pair: 'cfg_r[%d]' % (32 * pair + 15) for pair in range(2)})
    sources.update({16 + state: 'cfg_x_min[%d]' % (16 * state + 15) for state in range(12)})
    sources.update({28 + axis: 'cfg_u_min[%d]' % (16 * axis + 15) for axis in range(4)})

    # Stimulus: every net feeding the cone random, ties constant, a quarter of the reads to STATUS
    leaves = {}
    for net in sorted(cone.leaves | status_cone.leaves | {netlist.q(name) for name in sources.values()}):
        driver = netlist.driver.get(net)
        master = netlist.insts[driver][0] if driver else ''
        leaves[net] = mask if master.startswith('sg13g2_tiehi') else 0 if master.startswith('sg13g2_tielo') \
            else generator.getrandbits(READ_SAMPLES)
    addresses = [1 if generator.random() < 0.25 else generator.randrange(64) for sample in range(READ_SAMPLES)]
    at = [0] * 64
    for sample, address in enumerate(addresses):
        at[address] |= 1 << sample
    address_nets = [netlist.q('read_address[%d]' % bit) for bit in range(6)]
    for bit, net in enumerate(address_nets):
        leaves[net] = sum(at[address] for address in range(64) if (address >> bit) & 1)
    flag = generator.getrandbits(READ_SAMPLES)

    def next_state(forced=None, pins=None):
        return cone.evaluate({**leaves, **(forced or {})}, mask, pins)[d_net]

    # Load and hold are found where the next state follows a register: RHO's bit 15 on a read of RHO, and
    # read_data[15] itself. In the other samples the register is in reset.
    rho = {net: mask if (5 >> bit) & 1 else 0 for bit, net in enumerate(address_nets)}
    rho_net = netlist.q('cfg_rho[15]')
    load = next_state({**rho, rho_net: mask}) ^ next_state({**rho, rho_net: 0})
    hold = next_state({q_net: mask}) ^ next_state({q_net: 0})
    status = status_cone.evaluate(leaves, mask)[status_net]
    if status != at[1]:
        sys.exit('eco_nets: FAIL %s does not decode the STATUS read address' % status_net)

    def count(signature):
        return bin(signature).count('1')
    if count(load & status) < 256 or count(hold) < 256:
        sys.exit('eco_nets: FAIL read_data[15] loads a STATUS read in %d samples and holds in %d, too few'
                 % (count(load & status), count(hold)))

    # Revision A's next state and revision B's
    read_value = 0
    for address, name in sources.items():
        register = leaves[netlist.q(name)] ^ (mask if name in netlist.set_registers else 0)
        read_value |= at[address] & register
    expected_a = (load & read_value) | (hold & leaves[q_net])
    expected_b = expected_a | (load & status & flag)
    state = cone.evaluate(leaves, mask)

    # Where bit 15 of the read value (or its inverse) enters, and the load select (or the hold select) for a
    # term that would also reach the next state while the register holds. Of the select's copies the one
    # nearest to D is taken.
    points = []
    for inst, pin, net in cone.pins():
        if (state[net] ^ read_value) & load == 0:
            points.append((inst, pin, net, False))
        elif (state[net] ^ read_value) & load == load:
            points.append((inst, pin, net, True))
    active = load | hold
    selects = []
    for net in cone.distance:
        if (state[net] ^ hold) & active == 0:
            selects.append((net, False))
        elif (state[net] ^ load) & active == 0:
            selects.append((net, True))
    selects.sort(key=lambda select: (cone.distance[select[0]], -strength(netlist, select[0]), select[0]))

    # The change at each point: status_read & flag ORed into the value, or its NAND ANDed into the inverse,
    # first alone, then qualified by the select
    term = status & flag
    qualifiers = [None] + selects[:1]
    qualified = []
    for inst, pin, net, inverted in points:
        for select in qualifiers:
            change = term
            if select:
                change &= state[select[0]] ^ (0 if select[1] else mask)
            signal = state[net] & ~change & mask if inverted else state[net] | change
            if next_state(pins={(inst, pin): signal}) == expected_b:
                qualified.append((inst, pin, net, inverted, select))
                break
    if not qualified:
        sys.exit("eco_nets: FAIL no net of read_data[15]'s next-state cone takes the STATUS flag (%d carry bit 15 "
                 "of the read value, %d the load select; revision A's next state differs from the model in %d "
                 "of %d samples)" % (len(points), len(selects), count(state[d_net] ^ expected_a), READ_SAMPLES))
    # A point at a buffer's input whose output net qualifies too is the same term one stage earlier, and the
    # point nearer to D is kept.
    qualified_nets = {entry[2] for entry in qualified}

    def buffer_output(inst):
        master, pins = netlist.insts[inst]
        if not re.match(r'sg13g2_buf_\d+$', master):
            return None
        outputs = [net for direction, net in pins.values() if direction == 'OUTPUT']
        return outputs[0] if len(outputs) == 1 else None
    qualified = [entry for entry in qualified if buffer_output(entry[0]) not in qualified_nets]
    if len(qualified) > 1:
        sys.exit("eco_nets: FAIL %d nets of read_data[15]'s next-state cone take the STATUS flag: %s"
                 % (len(qualified), ', '.join('%s at %s/%s' % (net, inst, pin)
                                              for inst, pin, net, inverted, select in qualified)))
    inst, pin, net, inverted, select = qualified[0]
    if sum(1 for direction, other in netlist.insts[inst][1].values() if other == net) != 1:
        sys.exit('eco_nets: FAIL %s takes %s on more than one pin' % (inst, net))

    found = {'read15_gate': (inst, False), 'read15_not_value': (net, not inverted)}
    report = [('read15 %s value' % ('inverted' if inverted else 'read'), '%s at %s/%s' % (net, inst, pin), 'same')]
    if select:
        found['read15_hold'] = (select[0], select[1])
        report.append(('read15 hold select', select[0], 'inverted' if select[1] else 'same'))
    return found, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('dump')
    parser.add_argument('output')
    args = parser.parse_args()
    netlist = Netlist(args.dump)
    found, report = mac_nets(netlist, 1)
    lanes, lane_report = lane_nets(netlist, 21)
    registers, register_report = register_nets(netlist, 5)
    lines = ['# Generated by flow/eco_nets.py from %s; do not edit' % os.path.basename(args.dump)]
    for name, (net, inverted) in sorted({**found, **registers}.items()):
        lines.append('set eco_net(%s) {%s}' % (name, net))
        lines.append('set eco_inverted(%s) %d' % (name, 1 if inverted else 0))
    for name, entry in sorted(lanes.items()):
        if entry[0] == 'net':
            lines.append('set eco_lane(%s) {net {%s} %d}' % (name, entry[1], 1 if entry[2] else 0))
        else:
            parts = []
            for part in entry[1:]:
                if part[0] == 'and':
                    parts.append('{and {%s} {%s}}' % (part[1], part[2]))
                elif part[0] == 'product':
                    parts.append('{product %s}' % ' '.join('{{%s} %d}' % (net, 1 if inverted else 0)
                                                           for net, inverted in part[1]))
                else:
                    parts.append('{net {%s} %d}' % (part[1], 1 if part[2] else 0))
            lines.append('set eco_lane(%s) {split %s}' % (name, ' '.join(parts)))
    with open(args.output, 'w') as file:
        file.write('\n'.join(lines) + '\n')
    for name, net, polarity in report + lane_report + register_report:
        print('eco_nets: %-28s %-40s %s' % (name, net, polarity))
    print('eco_nets: PASS %d signals found, written to %s' % (len(found) + len(lanes) + len(registers), args.output))


if __name__ == '__main__':
    main()
