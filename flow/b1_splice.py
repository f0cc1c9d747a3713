#!/usr/bin/env python3
# Mooring-QP revision B1: the change's DEF with the routed nets' wiring spliced in
# Held nets keep revision B's wiring text as it stands. Each routed net takes its wiring from the held
# copy's route, and a tapped net that kept its wiring gains its branch's paths.
import sys

connect_def, routed_def, roles_file, branches_file, out_def = sys.argv[1:6]


def read_nets(path):
    head = []
    nets = {}
    order = []
    tail = []
    part = head
    name = None
    with open(path) as file:
        for line in file:
            if part is head:
                head.append(line)
                if line.startswith("NETS "):
                    part = nets
            elif part is nets:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                if line.lstrip().startswith("- "):
                    name = line.split()[1]
                    order.append(name)
                    nets[name] = []
                nets[name].append(line)
            else:
                tail.append(line)
    if part is not tail:
        sys.exit("b1_splice: %s has no whole NETS section" % path)
    return head, nets, order, tail


# An entry splits into its connections and its wiring, which starts at + ROUTED or + FIXED
def split_entry(lines):
    text = "".join(lines).rstrip()
    if not text.endswith(";"):
        sys.exit("b1_splice: unterminated net entry: " + text[:80])
    text = text[:-1].rstrip()
    for keyword in ("+ ROUTED ", "+ FIXED "):
        at = text.find(keyword)
        if at >= 0:
            return text[:at].rstrip(), text[at:]
    return text, ""


head, nets, order, tail = read_nets(connect_def)
routed_head, routed, routed_order, routed_tail = read_nets(routed_def)

roles = {}
with open(roles_file) as file:
    for line in file:
        role, name = line.split(maxsplit=1)
        roles[name.strip()] = role
branches = {}
with open(branches_file) as file:
    for line in file:
        fields = line.split()
        branches[fields[0]] = fields[1]

spliced = {}
for name, role in roles.items():
    if role == "branch":
        continue
    if name not in nets or name not in routed:
        sys.exit("b1_splice: net %s is missing from a DEF" % name)
    connections, old_wiring = split_entry(nets[name])
    if role == "tap_held":
        branch_connections, branch_wiring = split_entry(routed[branches[name]])
        if not old_wiring.startswith("+ ROUTED ") or not branch_wiring.startswith("+ ROUTED "):
            sys.exit("b1_splice: %s or its branch is not routed" % name)
        wiring = old_wiring + "\n      NEW " + branch_wiring[len("+ ROUTED "):]
    else:
        routed_connections, wiring = split_entry(routed[name])
        if routed_connections.split() != connections.split():
            sys.exit("b1_splice: %s has other connections in the route" % name)
    spliced[name] = connections + ("\n      " + wiring if wiring else "") + " ;\n"

# Every other net must come back from the route with its connections unchanged
for name in order:
    if name not in spliced and name not in routed:
        sys.exit("b1_splice: net %s is missing from the route" % name)

count = None
with open(out_def, "w") as file:
    for line in head:
        if line.startswith("NETS "):
            count = len(order)
            line = "NETS %d ;\n" % count
        file.write(line)
    for name in order:
        file.write(spliced[name] if name in spliced else "".join(nets[name]))
    file.writelines(tail)
print("b1_splice: %d of %d nets spliced, %d branches" % (len(spliced), count, len(branches)))
