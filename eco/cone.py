#!/usr/bin/env python3
# ============================================================================
# cone.py -- fan-in cones of changed registers
# ============================================================================

import argparse
import glob
import json
import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    ports = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is not None:
                match = PIN.match(line)
                if match:
                    net = match.group(2).strip()
                    if net:
                        cells[current][1][match.group(1)] = plain(net)
                    continue
                if line.strip() == ");":
                    current = None
                    continue
                sys.exit(f"cone.py: unread line in {path}: {line.rstrip()}")
            match = DECLARATION.match(line)
            if match:
                kind, msb, lsb, name = match.groups()
                if kind != "wire":
                    name = plain(name)
                    if msb is None:
                        ports[name] = kind
                    else:
                        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                            ports[f"{name}[{bit}]"] = kind
                continue
            if re.match(r"^\s*assign\b", line):
                sys.exit(f"cone.py: assign statements are not handled: {line.rstrip()}")
            match = CELL.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = plain(match.group(2))
                cells[current] = (match.group(1), {})
    return cells, ports


def expand_buses(cells, directions):
    """Splits the bus pins of macros into one pin a bit."""
    for name, (master, pins) in cells.items():
        for pin, net in list(pins.items()):
            if f"{pin}[0]" not in directions.get(master, {}):
                continue
            del pins[pin]
            bits = [plain(bit) for bit in net.strip("{} ").split(",")] if net.startswith("{") else None
            if bits is None:
                width = len([key for key in directions[master] if key.startswith(pin + "[")])
                bits = [f"{net}[{bit}]" for bit in reversed(range(width))]
            for index, bit in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = bit


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def write_patched(old_path, out_path, old_cells, old_ports, directions, new_registers, changed, gates, cells,
                  resolve, selected):
    """Writes the released netlist with the copied cones in place of the old ones."""
    lines = open(old_path).read().split("\n")
    spans = {}
    current = None
    for index, line in enumerate(lines):
        if current is None:
            match = CELL.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = plain(match.group(2))
                spans[current] = [index, None]
        elif line.strip() == ");":
            spans[current][1] = index
            current = None

    def old_net(reference):
        kind, name, pin = (reference.split(" ", 2) + [None])[:3]
        if kind == "new":
            return name
        if kind == "port":
            return name.strip("{}")
        cell = name.strip("{}")
        net = old_cells.get(cell, (None, {}))[1].get(pin)
        if net is None:
            sys.exit(f"cone.py: {cell}/{pin} has no net in the released netlist")
        return net

    # Logic that drives nothing any more is swept, as in the layout, apart
    # from cells that drove nothing in the release
    def loads():
        count = {}
        for name, (master, pins) in old_cells.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "INPUT":
                    count[net] = count.get(net, 0) + 1
        return count

    def idle(name, count, ports):
        master, pins = old_cells[name]
        outputs = [net for pin, net in pins.items() if directions[master].get(pin) == "OUTPUT"]
        return outputs and all(count.get(net, 0) == 0 and net not in ports for net in outputs)

    expand_buses(old_cells, directions)
    output_ports = {port for port, kind in old_ports.items() if kind == "output"}
    count = loads()
    idle_before = {name for name in old_cells if idle(name, count, output_ports)}
    # New cells and their nets, resolved before the changed registers take
    # their new inputs
    added = []
    new_nets = set()
    new_cells = {}
    for name, master, pins in gates + [(reg, cells[reg][0], cells[reg][1]) for reg in new_registers]:
        connections = []
        new_cells[name] = (master, {})
        for pin, net in sorted(pins.items()):
            reference = resolve(net)
            target = old_net(reference)
            new_cells[name][1][pin] = target
            if reference.startswith("new "):
                new_nets.add(target)
            connections.append(f"    .{pin}({verilog_name(target)})")
        added.append(f"  {master} {verilog_name(name)} (\n" + ",\n".join(connections) + "\n  );")
    # The new cells' loads keep the logic that they read
    clash = set(new_cells) & set(old_cells)
    if clash:
        sys.exit(f"cone.py: new cells named as cells of the release: {sorted(clash)[:10]}")
    old_cells.update(new_cells)
    # Changed registers take the new next state
    for reg in changed:
        if reg in new_registers:
            continue
        master, pins = cells[reg]
        for pin, net in pins.items():
            if pin == "CLK" or directions[master][pin] != "INPUT":
                continue
            target = old_net(selected[reg][pin] if reg in selected else resolve(net))
            old_cells[reg][1][pin] = target
            start, end = spans[reg]
            for index in range(start, end):
                if re.match(rf"^\s*\.{pin}\(", lines[index]):
                    comma = "," if lines[index].rstrip().endswith(",") else ""
                    lines[index] = f"    .{pin}({verilog_name(target)}){comma}"

    swept = []
    while True:
        count = loads()
        dead = [name for name, (master, _) in old_cells.items()
                if name not in idle_before and name not in new_cells and not is_register(master) and "ASAP7" in master
                and idle(name, count, output_ports)]
        if not dead:
            break
        for name in dead:
            swept.append(name)
            del old_cells[name]
    removed = set()
    for name in swept:
        start, end = spans[name]
        removed.update(range(start, end + 1))

    end_module = max(index for index, line in enumerate(lines) if line.strip() == "endmodule")
    body = [line for index, line in enumerate(lines[:end_module]) if index not in removed]
    body += [f"  wire {verilog_name(net)};" for net in sorted(new_nets)]
    body += added
    body += lines[end_module:]
    with open(out_path, "w") as out:
        out.write("\n".join(body))
    return swept


def read_directions(lef_paths):
    directions = {}
    macro = pin = None
    for path in lef_paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def is_register(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the released build")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco_peak")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--netlist", help="released netlist with the copied cones, written here")
    parser.add_argument("--select", help="JSON file of changed registers whose new next state is a select in front "
                                         "of the released one (see eco/select.json)")
    args = parser.parse_args()

    lefs = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    directions = read_directions(lefs)
    old_cells, old_ports = read_netlist(args.old)
    cells, ports = read_netlist(args.new)

    expand_buses(cells, directions)

    # Drivers and pin directions
    driver = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"cone.py: no LEF view of {master}")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"cone.py: {master} has no pin {pin}")
            if direction == "OUTPUT":
                driver[net] = (name, pin)
    for port, kind in ports.items():
        if kind == "input":
            driver[port] = ("port", port)

    def inputs(name):
        master, pins = cells[name]
        return [(pin, net) for pin, net in pins.items() if directions[master][pin] == "INPUT"]

    registers = {name for name, (master, _) in cells.items() if is_register(master)}
    old_registers = {name for name, (master, _) in old_cells.items() if is_register(master)}
    new_registers = sorted(registers - old_registers)
    gone = sorted(old_registers - registers)
    if gone:
        sys.exit(f"cone.py: registers of the release missing from the new netlist: {gone[:10]}")

    def cone(name):
        gates = set()
        leaves = set()
        stack = [net for pin, net in inputs(name) if pin != "CLK"]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source is None:
                sys.exit(f"cone.py: net {net} has no driver")
            cell, pin = source
            if cell == "port" or is_register(cells[cell][0]) or not pin_is_logic(cell):
                leaves.add(net)
                continue
            gates.add(cell)
            stack.extend(net for _, net in inputs(cell))
        return gates, leaves

    def pin_is_logic(cell):
        return cells[cell][0].split("_ASAP7")[0] not in ("fakeregfile_128x64",) and "ASAP7" in cells[cell][0]

    # Changed registers
    new_outputs = {net for reg in new_registers for pin, net in cells[reg][1].items()
                   if directions[cells[reg][0]][pin] == "OUTPUT"}
    changed = list(new_registers)
    cones = {}
    for reg in sorted(registers):
        gates, leaves = cone(reg)
        cones[reg] = (gates, leaves)
        if reg not in new_registers and leaves & new_outputs:
            changed.append(reg)

    # Changed registers of the release whose new next state is the released
    # one behind a select take that select in place of their new cone.
    selection = json.load(open(args.select)) if args.select else {"registers": {}}
    selected_names = set(selection["registers"])
    changed_old = set(changed) - set(new_registers)
    if selected_names - changed_old:
        sys.exit(f"cone.py: registers under select that the patch does not change: {sorted(selected_names - changed_old)}")
    for reg in selected_names | set(selection.get("select", [])) | set(selection["registers"].values()):
        if reg not in cells or not cells[reg][0].startswith("DFFHQN"):
            sys.exit(f"cone.py: {reg} is no DFFHQN register of the new netlist")
    for reg in selected_names | set(selection.get("select", [])):
        if reg not in new_registers and (reg not in old_cells or not old_cells[reg][0].startswith("DFFHQN")):
            sys.exit(f"cone.py: {reg} is no DFFHQN register of the released netlist")

    gates = set()
    leaves = set()
    for reg in changed:
        if reg in selected_names:
            continue
        gates |= cones[reg][0]
        leaves |= cones[reg][1]

    # Plain buffers are not copied. The database's own repair buffers the
    # copied nets for their placed loads.
    def through_buffers(net):
        while net in driver and driver[net][0] in buffers:
            net = cells[driver[net][0]][1]["A"]
        return net

    buffers = {gate for gate in gates if cells[gate][0].startswith("BUF")}
    gates -= buffers

    # Names in the database
    net_names = {}
    for index, net in enumerate(sorted(set(net for gate in gates for net in cells[gate][1].values()
                                           if driver.get(net, (None,))[0] == gate) | new_outputs)):
        net_names[net] = f"{args.prefix}_net_{index}"
    gate_names = {gate: f"{args.prefix}_{index}" for index, gate in enumerate(sorted(gates))}

    def reference(net):
        if net.startswith(("new ", "pin ", "port ")):
            return net
        net = through_buffers(net)
        if net in net_names:
            return f"new {net_names[net]}"
        cell, pin = driver[net]
        if cell == "port":
            return f"port {{{net}}}"
        return f"pin {{{cell}}} {pin}"

    # The select: with QN registers, sel = NOR(QN of each select register),
    # its inverse an OR of them, and each changed register's D an AO22 of
    # (sel, the value register's Q) and (inverse, the released D).
    select_gates = []
    selected = {}
    if selected_names:
        flavour = selection["flavour"]
        slow = selection["gate_flavour"]
        select_in = [reference(cells[reg][1]["QN"]) for reg in selection["select"]]
        if len(select_in) != 2:
            sys.exit("cone.py: the select takes two registers")
        select_net = f"new {args.prefix}_select"
        inverse_net = f"new {args.prefix}_select_n"
        select_gates.append((f"{args.prefix}_select_nor", f"NOR2x1_ASAP7_75t_{slow}",
                             {"A": select_in[0], "B": select_in[1], "Y": select_net}))
        select_gates.append((f"{args.prefix}_select_or", f"OR2x2_ASAP7_75t_{slow}",
                             {"A": select_in[0], "B": select_in[1], "Y": inverse_net}))
        for index, reg in enumerate(sorted(selected_names)):
            value_reg = selection["registers"][reg]
            value_net = f"new {args.prefix}_select_value_{index}"
            next_net = f"new {args.prefix}_select_next_{index}"
            select_gates.append((f"{args.prefix}_select_inv_{index}", f"INVx1_ASAP7_75t_{slow}",
                                 {"A": reference(cells[value_reg][1]["QN"]), "Y": value_net}))
            select_gates.append((f"{args.prefix}_select_ao_{index}", f"AO22x1_ASAP7_75t_{flavour}",
                                 {"A1": select_net, "A2": value_net, "B1": inverse_net,
                                  "B2": f"pin {{{reg}}} D", "Y": next_net}))
            selected[reg] = {"D": next_net}
        for name, master, pins in select_gates:
            if master not in directions:
                sys.exit(f"cone.py: no LEF view of {master}")
            for pin in pins:
                if pin not in directions[master]:
                    sys.exit(f"cone.py: {master} has no pin {pin}")

    with open(args.tcl, "w") as out:
        out.write("# Written by eco/cone.py from\n")
        out.write(f"#   {args.old}\n#   {args.new}\n")
        out.write(f"set eco_new_registers {{\n")
        for reg in new_registers:
            master, pins = cells[reg]
            out.write(f"  {{{{{reg}}} {master} {{")
            out.write(" ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()) if pin != "CLK"))
            out.write("}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for reg in changed:
            if reg in new_registers:
                continue
            master, pins = cells[reg]
            out.write(f"  {{{{{reg}}} {{")
            if reg in selected:
                out.write(" ".join(f"{pin} {{{target}}}" for pin, target in sorted(selected[reg].items())))
            else:
                out.write(" ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())
                                   if pin != "CLK" and directions[master][pin] == "INPUT"))
            out.write("}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for gate in sorted(gates, key=lambda name: gate_names[name]):
            master, pins = cells[gate]
            out.write(f"  {{{gate_names[gate]} {master} {{")
            out.write(" ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())))
            out.write("}}\n")
        for name, master, pins in select_gates:
            out.write(f"  {{{name} {master} {{")
            out.write(" ".join(f"{pin} {{{target}}}" for pin, target in sorted(pins.items())))
            out.write("}}\n")
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net in sorted(leaves):
            if net not in net_names:
                out.write(f"  {{{reference(net)}}}\n")
        out.write("}\n")

    if args.netlist:
        copied = [(gate_names[gate], cells[gate][0], cells[gate][1]) for gate in sorted(gates, key=lambda name: gate_names[name])]
        swept = write_patched(args.old, args.netlist, old_cells, old_ports, directions, new_registers, changed,
                              copied + select_gates, cells, reference, selected)
        print(f"cone.py: {args.netlist} written, {len(copied)} gates copied and {len(swept)} cells swept")

    print(f"cone.py: {len(new_registers)} new registers, {len(changed) - len(new_registers)} changed registers "
          f"({len(selected)} under the select), {len(gates)} gates copied ({len(buffers)} buffers left out), "
          f"{len(select_gates)} select gates, {len(leaves)} leaf nets")
    for reg in changed:
        kind = "new" if reg in new_registers else "select" if reg in selected else "changed"
        print(f"  {kind:8s} {reg}")


if __name__ == "__main__":
    main()
