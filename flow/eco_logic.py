import argparse
import collections
import json
import sys

import odb
from openroad import Design, Tech

FLOP_PREFIXES = ("SDF", "DFF", "DHL", "DLL")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL", "ENDCAP",
                  "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT"}
SCAN_PINS = {"SE", "SI"}
# The top's global placement settings (flow/settings/deskew/place.tcl and flow/global_place.tcl)
PLACE_DENSITY = 0.60
PLACE_PADDING = 1


class EcoError(Exception):
    pass


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def is_flop(inst):
    return inst.getMaster().getName().startswith(FLOP_PREFIXES)


def is_clock_gate(inst):
    return inst.getMaster().getName().startswith("ICG")


def is_buffer(inst):
    return inst.getMaster().getName().startswith(("BUF", "HB"))


def is_inverter(inst):
    return inst.getMaster().getName().startswith("INV")


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def iterm_point(iterm):
    found, x, y = iterm.getAvgXY()
    return (x, y) if found else centre(iterm.getInst())


def bterm_point(bterm):
    box = bterm.getBPins()[0].getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Eco:
    def __init__(self, block, patch, prefix, log):
        self.block = block
        self.db = block.getDataBase()
        self.patch = patch
        self.prefix = prefix
        self.say = log
        self.insts = {plain(inst.getName()): inst for inst in block.getInsts()}
        self.new_insts = []
        self.new_registers = []
        self.nets = {}
        self.removed = collections.Counter()
        self.removed_names = []
        self.chain_joins = []
        self.left_off = []
        self.pending_clocks = []

    # DATABASE OBJECTS
    def master(self, name):
        master = self.db.findMaster(name)
        if master is None:
            raise EcoError(f"no master {name} in the database's libraries")
        return master

    def create_inst(self, master, name):
        if self.block.findInst(escape(name)) is not None:
            raise EcoError(f"an instance {name} exists already")
        inst = odb.dbInst_create(self.block, master, escape(name))
        self.insts[name] = inst
        self.new_insts.append(inst)
        return inst

    def create_net(self, name):
        if self.block.findNet(escape(name)) is not None:
            raise EcoError(f"a net {name} exists already")
        return odb.dbNet_create(self.block, escape(name))

    def inst(self, name):
        inst = self.insts.get(name)
        if inst is None:
            raise EcoError(f"no instance {name} in the database")
        return inst

    def output_net(self, iterm, name):
        if iterm.getNet() is None:
            iterm.connect(self.create_net(name))
        return iterm.getNet()

    # Port buffers and hold buffers stay in front of the logic, so an input is taken where it fans out.
    def port_net(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise EcoError(f"no connected port {name}")
        net = bterm.getNet()
        while True:
            net_loads = loads(net)
            if len(net_loads) != 1 or not is_buffer(net_loads[0].getInst()):
                return net
            output = net_loads[0].getInst().findITerm("Y")
            if output is None or output.getNet() is None:
                return net
            net = output.getNet()

    # SOURCES
    def map_sources(self):
        new_names = {register["name"] for register in self.patch["new_registers"]}
        errors = []
        for net_name, source in sorted(self.patch["sources"].items()):
            kind = source["kind"]
            try:
                if kind == "register":
                    if source["name"] in new_names:
                        continue
                    inst = self.inst(source["name"])
                    if not is_flop(inst):
                        raise EcoError(f"{source['name']} is {inst.getMaster().getName()}, not a flop")
                    iterm = inst.findITerm(source["pin"])
                    if iterm is None:
                        raise EcoError(f"flop {source['name']} has no pin {source['pin']}")
                    self.nets[net_name] = self.output_net(iterm, f"{self.prefix}{net_name}")
                elif kind == "port":
                    self.nets[net_name] = self.port_net(source["name"])
                elif kind == "macro":
                    iterm = self.inst(source["instance"]).findITerm(source["pin"])
                    if iterm is None:
                        raise EcoError(f"macro {source['instance']} has no pin {source['pin']}")
                    self.nets[net_name] = self.output_net(iterm, f"{self.prefix}{net_name}")
                else:
                    raise EcoError(f"source {net_name} is a {kind}, which the logic cannot read")
            except EcoError as error:
                errors.append(str(error))
        if errors:
            raise EcoError("sources missing from the database:\n  " + "\n  ".join(errors))

    # NEW CELLS
    def flop_flavour(self):
        flavours = collections.Counter()
        for inst in self.block.getInsts():
            name = inst.getMaster().getName()
            if name.startswith("SDFH"):
                flavours[name.rsplit("_", 1)[1]] += 1
        if not flavours:
            raise EcoError("the database holds no SDFH flop")
        return flavours.most_common(1)[0][0]

    def add_registers(self):
        flavour = self.flop_flavour()
        master = self.master(f"SDFHx1_ASAP7_75t_{flavour}")
        for register in self.patch["new_registers"]:
            inst = self.create_inst(master, register["name"])
            for pin, net_name in sorted(register["outputs"].items()):
                iterm = inst.findITerm(pin)
                if iterm is None:
                    raise EcoError(f"{master.getName()} has no pin {pin} for {register['name']}")
                net = self.create_net(f"{self.prefix}{net_name}")
                iterm.connect(net)
                self.nets[net_name] = net
            self.new_registers.append((inst, register))
        self.say(f"new flops are {master.getName()}, the flavour of most flops")

    # Each constant pin gets a tie cell of its own, placed beside it.
    def constant_net(self, value):
        cell = "TIEHIx1_ASAP7_75t_L" if value == "<1>" else "TIELOx1_ASAP7_75t_L"
        name = f"{self.prefix}tie_{len(self.new_insts)}"
        inst = self.create_inst(self.master(cell), name)
        net = self.create_net(name)
        inst.findITerm("H" if value == "<1>" else "L").connect(net)
        return net

    def net_of(self, net_name):
        if net_name in ("<0>", "<1>"):
            return self.constant_net(net_name)
        if net_name == "<x>":
            raise EcoError("the patch drives a pin from an undefined constant")
        net = self.nets.get(net_name)
        if net is None:
            raise EcoError(f"net {net_name} of the patch has no driver in the database")
        return net

    def add_gates(self):
        gates = self.patch["gates"]
        for gate in gates:
            inst = self.create_inst(self.master(gate["cell"]), f"{self.prefix}{gate['name']}")
            for pin, net_name in sorted(gate["outputs"].items()):
                net = self.create_net(f"{self.prefix}{net_name}")
                inst.findITerm(pin).connect(net)
                self.nets[net_name] = net
            gate["inst"] = inst
        for gate in gates:
            for pin, net_name in sorted(gate["inputs"].items()):
                iterm = gate["inst"].findITerm(pin)
                if iterm is None:
                    raise EcoError(f"{gate['cell']} has no pin {pin}")
                iterm.connect(self.net_of(net_name))

    # SINKS
    def reconnect(self, iterm, net):
        if iterm.getNet() is not None:
            iterm.disconnect()
        iterm.connect(net)

    def output_port_driver(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise EcoError(f"no connected port {name}")
        net = bterm.getNet()
        pin = None
        while True:
            source = driver(net)
            if source is None or not is_buffer(source.getInst()):
                return pin, bterm
            pin = source.getInst().findITerm("A")
            upstream = pin.getNet()
            if upstream is None or len(loads(upstream)) != 1 or upstream.getBTerms():
                return pin, bterm
            net = upstream

    def rewire_sinks(self):
        counts = collections.Counter()
        for sink in self.patch["sinks"]:
            kind = sink["kind"]
            if kind == "register":
                inst = self.inst(sink["name"])
                self.reconnect(inst.findITerm(sink["pin"]), self.net_of(sink["net"]))
            elif kind == "macro" or kind == "clock_gate":
                iterm = self.inst(sink["instance"]).findITerm(sink["pin"])
                if iterm is None:
                    raise EcoError(f"{sink['instance']} has no pin {sink['pin']}")
                self.reconnect(iterm, self.net_of(sink["net"]))
            elif kind == "port":
                pin, bterm = self.output_port_driver(sink["name"])
                net = self.net_of(sink["net"])
                if pin is not None:
                    self.reconnect(pin, net)
                else:
                    bterm.disconnect()
                    bterm.connect(net)
            elif kind == "register_clock":
                self.pending_clocks.append((self.inst(sink["name"]), sink["clock"]))
            else:
                raise EcoError(f"unknown sink kind {kind}")
            counts[kind] += 1
        for inst, register in self.new_registers:
            self.reconnect(inst.findITerm("D"), self.net_of(register["D"]))
        return counts

    # SWEEP
    def protected(self, inst):
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or master.getName().startswith("TIE"):
            return True
        if is_flop(inst) or is_clock_gate(inst):
            return True
        for iterm in signal_iterms(inst):
            net = iterm.getNet()
            if net is not None and net.getSigType() == "CLOCK":
                return True
        return False

    def dead(self, inst):
        outputs = [iterm for iterm in signal_iterms(inst) if iterm.isOutputSignal()]
        if not outputs:
            return False
        for iterm in outputs:
            net = iterm.getNet()
            if net is not None and (loads(net) or net.getBTerms()):
                return False
        return True

    def dead_before(self):
        return {plain(inst.getName()) for inst in self.block.getInsts() if not self.protected(inst) and self.dead(inst)}

    def sweep(self, exempt):
        pending = sorted(self.block.getInsts(), key=lambda inst: inst.getName())
        swept = 0
        while pending:
            following = {}
            for inst in pending:
                name = plain(inst.getName())
                if name in exempt or name not in self.insts or self.protected(inst) or not self.dead(inst):
                    continue
                for iterm in signal_iterms(inst):
                    net = iterm.getNet()
                    if net is None:
                        continue
                    source = driver(net) if iterm.isInputSignal() else None
                    if source is not None:
                        following[source.getInst().getName()] = source.getInst()
                    iterm.disconnect()
                    self.drop_if_empty(net)
                self.removed[inst.getMaster().getName()] += 1
                del self.insts[name]
                odb.dbInst_destroy(inst)
                swept += 1
            pending = [following[key] for key in sorted(following) if plain(key) in self.insts]
        return swept

    # The chain closes over a removed flop: whatever its QN fed on the scan path (the next SI, hold buffers, the
    # scan_out port) takes its SI net instead.
    def remove_register(self, name):
        inst = self.inst(name)
        si_net = inst.findITerm("SI").getNet()
        qn_net = inst.findITerm("QN").getNet()
        if qn_net is not None:
            chain = [iterm for iterm in loads(qn_net) if iterm.getMTerm().getName() == "SI"
                     or is_buffer(iterm.getInst()) or is_inverter(iterm.getInst())]
            functional = [iterm for iterm in loads(qn_net) if iterm not in chain]
            if functional:
                raise EcoError(f"removed register {name} is still read by " + ", ".join(
                    f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}" for iterm in functional[:5]))
            if si_net is None and (chain or qn_net.getBTerms()):
                raise EcoError(f"removed register {name} sits on a scan path but has no SI net")
            for iterm in chain:
                iterm.disconnect()
                iterm.connect(si_net)
            for bterm in qn_net.getBTerms():
                bterm.disconnect()
                bterm.connect(si_net)
        for iterm in signal_iterms(inst):
            net = iterm.getNet()
            if net is not None:
                iterm.disconnect()
                self.drop_if_empty(net)
        self.removed[inst.getMaster().getName()] += 1
        self.removed_names.append(name)
        del self.insts[name]
        odb.dbInst_destroy(inst)

    def drop_if_empty(self, net):
        if not net.isSpecial() and not net.getITerms() and not net.getBTerms():
            odb.dbNet_destroy(net)

    # SCAN CHAINS
    def scan_successors(self, net):
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            for bterm in current.getBTerms():
                if bterm.getName().startswith("scan_out["):
                    found.append(("port", bterm, None))
            for iterm in loads(current):
                inst = iterm.getInst()
                if is_flop(inst) and iterm.getMTerm().getName() == "SI":
                    found.append(("flop", inst, iterm))
                elif (is_buffer(inst) or is_inverter(inst)) and len(signal_iterms(inst)) == 2:
                    output = inst.findITerm("Y")
                    if output is not None and output.getNet() is not None:
                        stack.append(output.getNet())
        return found

    def top_chains(self):
        chains = {}
        for bterm in sorted(self.block.getBTerms(), key=lambda bterm: bterm.getName()):
            name = bterm.getName()
            if not name.startswith("scan_in[") or bterm.getNet() is None:
                continue
            links = []
            previous = ("port", bterm, None)
            net = bterm.getNet()
            while True:
                following = self.scan_successors(net)
                if len(following) != 1:
                    links = None
                    break
                links.append((previous, following[0]))
                kind, item, _ = following[0]
                if kind == "port":
                    break
                previous = following[0]
                net = item.findITerm("QN").getNet()
                if net is None:
                    links = None
                    break
            if links and len(links) > 1:
                chains[name] = links
        return chains

    @staticmethod
    def link_point(end):
        kind, item, _ = end
        return bterm_point(item) if kind == "port" else centre(item)

    def join_chains(self):
        chains = self.top_chains()
        self.say(f"top scan chains: {len(chains)}, of " + ", ".join(
            f"{len(links) - 1}" for port, links in sorted(chains.items())) + " flops")
        if not chains:
            for inst, register in self.new_registers:
                self.left_off.append((register["name"], "the top has no scan chain of its own flops"))
            return
        # Each new flop goes to the nearest chain that is still shorter than the mean length after the ECO, so
        # that the chains stay balanced for shift.
        lengths = {port: len(links) - 1 for port, links in chains.items()}
        total = sum(lengths.values()) + len(self.new_registers)
        limit = -(-total // len(chains))
        chain_points = {port: [centre(end[1]) for _, end in links if end[0] == "flop"]
                        for port, links in chains.items()}
        pairs = []
        for inst, register in self.new_registers:
            point = centre(inst)
            for port, points in chain_points.items():
                pairs.append((min(distance(point, other) for other in points), plain(inst.getName()), port, inst))
        pairs.sort(key=lambda pair: pair[:3])
        groups = collections.defaultdict(list)
        placed = set()
        for _, name, port, inst in pairs:
            if name in placed or lengths[port] >= limit:
                continue
            groups[port].append(inst)
            lengths[port] += 1
            placed.add(name)

        # The link is chosen by the detour to the group's nearest members, and the group is then toured from A to B.
        for port in sorted(groups):
            members = groups[port]
            points = [centre(inst) for inst in members]
            best = None
            for index, (start, end) in enumerate(chains[port]):
                if end[0] != "flop":
                    continue
                a = self.link_point(start)
                b = self.link_point(end)
                detour = min(distance(a, p) for p in points) + min(distance(p, b) for p in points) - distance(a, b)
                if best is None or detour < best[0]:
                    best = (detour, index)
            if best is None:
                for inst in members:
                    self.left_off.append((plain(inst.getName()), f"chain {port} has no link into a flop"))
                continue
            index = best[1]
            start, end = chains[port][index]
            a = self.link_point(start)
            b = self.link_point(end)
            tour = self.tour(members, a, b)
            path = [a] + [centre(inst) for inst in tour] + [b]
            cost = sum(distance(p, q) for p, q in zip(path, path[1:])) - distance(a, b)
            target = end[2]
            feed = target.getNet()
            target.disconnect()
            previous = feed
            for inst in tour:
                inst.findITerm("SI").connect(previous)
                previous = inst.findITerm("QN").getNet()
            target.connect(previous)
            names = [plain(inst.getName()) for inst in tour]
            self.chain_joins.append((port, self.end_name(start), self.end_name(end), names, cost))

    @staticmethod
    def end_name(end):
        return end[1].getName() if end[0] == "port" else plain(end[1].getName())

    # Nearest neighbour from A, with the member nearest B held last, then 2-opt moves.
    @staticmethod
    def tour(members, start, end):
        rest = sorted(members, key=lambda inst: inst.getName())
        last = min(rest, key=lambda inst: distance(centre(inst), end)) if len(rest) > 1 else None
        if last is not None:
            rest.remove(last)
        order = []
        point = start
        while rest:
            following = min(rest, key=lambda inst: distance(centre(inst), point))
            rest.remove(following)
            order.append(following)
            point = centre(following)
        if last is not None:
            order.append(last)
        points = [start] + [centre(inst) for inst in order] + [end]
        improved = True
        while improved:
            improved = False
            for i in range(len(points) - 3):
                for j in range(i + 2, len(points) - 2):
                    before = distance(points[i], points[i + 1]) + distance(points[j], points[j + 1])
                    after = distance(points[i], points[j]) + distance(points[i + 1], points[j + 1])
                    if after < before:
                        points[i + 1:j + 1] = points[i + 1:j + 1][::-1]
                        order[i:j] = order[i:j][::-1]
                        improved = True
        return order

    # CLOCK AND SCAN ENABLE
    def clock_root(self, net):
        seen = 0
        while net is not None and seen < 100:
            if net.getBTerms():
                return ("port", net.getBTerms()[0].getName())
            source = driver(net)
            if source is None:
                return None
            inst = source.getInst()
            if is_clock_gate(inst):
                return ("gated_clock", plain(inst.getName()))
            net = inst.findITerm("A").getNet() if inst.findITerm("A") is not None else None
            seen += 1
        return None

    def clock_leaves(self):
        leaves = collections.defaultdict(list)
        for net in self.block.getNets():
            if net.getSigType() != "CLOCK":
                continue
            source = driver(net)
            if source is None or not (is_buffer(source.getInst()) or is_inverter(source.getInst())):
                continue
            if not any(is_flop(iterm.getInst()) and iterm.getMTerm().getName() == "CLK" for iterm in loads(net)):
                continue
            leaves[self.clock_root(net)].append((centre(source.getInst()), net.getName(), net))
        for root in leaves:
            leaves[root].sort(key=lambda entry: entry[1])
        return leaves

    # A new flop takes the leaf whose driver is nearest, unless that leaf already has half as many sinks again as
    # the largest leaf that the tree builder made under the same root. It then takes the next leaf within 20 um
    # that has room. Nearest alone had put up to 29 new flops on one leaf of 21, and a cap without a reach had
    # clocked estimator flops from leaves in the west column.
    def connect_clocks(self):
        leaves = self.clock_leaves()
        sinks = {name: len(loads(net)) for entries in leaves.values() for _, name, net in entries}
        limits = {root: max(sinks[name] for _, name, _ in entries) * 3 // 2 for root, entries in leaves.items()}
        reach = 20 * self.block.getDbUnitsPerMicron()
        joined = {}
        requests = [(inst, register["clock"]) for inst, register in self.new_registers] + self.pending_clocks
        for inst, clock in requests:
            root = (clock["kind"], clock.get("name", clock.get("instance")))
            candidates = leaves.get(root)
            if not candidates:
                raise EcoError(f"no clock leaf under {root[0]} {root[1]} for {plain(inst.getName())}")
            point = centre(inst)
            ranked = sorted(candidates, key=lambda entry: (distance(entry[0], point), entry[1]))
            nearby = [entry for entry in ranked if distance(entry[0], point) <= distance(ranked[0][0], point) + reach]
            _, name, net = next((entry for entry in nearby if sinks[entry[1]] < limits[root]), ranked[0])
            self.reconnect(inst.findITerm("CLK"), net)
            sinks[name] += 1
            joined[plain(inst.getName())] = name
        return joined

    def connect_scan_enables(self):
        flops = []
        for inst in self.block.getInsts():
            if not inst.getMaster().getName().startswith("SDFH"):
                continue
            enable = inst.findITerm("SE").getNet()
            if enable is not None:
                flops.append((centre(inst), inst.getName(), enable))
        flops.sort(key=lambda entry: entry[1])
        joined = {}
        for inst, register in self.new_registers:
            point = centre(inst)
            _, _, net = min(flops, key=lambda entry: (distance(entry[0], point), entry[1]))
            self.reconnect(inst.findITerm("SE"), net)
            joined[plain(inst.getName())] = net.getName()
        return joined

    # PLACEMENT
    def obstacles(self):
        halo = self.block.getDbUnitsPerMicron()
        boxes = []
        for inst in self.block.getInsts():
            if inst.getMaster().isBlock():
                box = inst.getBBox()
                boxes.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
        for blockage in self.block.getBlockages():
            box = blockage.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        return boxes

    def clamp(self, point, boxes, area):
        x, y = point
        for _ in range(4):
            moved = False
            for x0, y0, x1, y1 in boxes:
                if x0 < x < x1 and y0 < y < y1:
                    options = [(x - x0, x0 - 1, y), (x1 - x, x1 + 1, y), (y - y0, x, y0 - 1), (y1 - y, x, y1 + 1)]
                    _, x, y = min(options)
                    moved = True
            x = min(max(x, area[0]), area[2])
            y = min(max(y, area[1]), area[3])
            if not moved:
                break
        return (x, y)

    # Each new cell goes to the weighted mean of the other pins on its nets, a net of n other pins counting 1/n,
    # and the new cells settle over 50 sweeps. Clock and scan pins do not pull.
    def targets(self):
        new = set(inst.getName() for inst in self.new_insts)
        where = {}
        neighbours = {}
        for inst in self.new_insts:
            entries = []
            for iterm in signal_iterms(inst):
                net = iterm.getNet()
                if net is None or iterm.getMTerm().getName() in SCAN_PINS or net.getSigType() == "CLOCK":
                    continue
                others = [other for other in net.getITerms() if other.getInst().getName() != inst.getName()]
                ports = list(net.getBTerms())
                count = len(others) + len(ports)
                if not count:
                    continue
                weight = 1.0 / count
                for other in others:
                    name = other.getInst().getName()
                    entries.append((weight, name if name in new else iterm_point(other)))
                for bterm in ports:
                    entries.append((weight, bterm_point(bterm)))
            neighbours[inst.getName()] = entries
        fixed_points = [point for entries in neighbours.values() for _, point in entries if not isinstance(point, str)]
        if not fixed_points:
            raise EcoError("the new cells connect to no placed cell")
        middle = (sum(point[0] for point in fixed_points) / len(fixed_points),
                  sum(point[1] for point in fixed_points) / len(fixed_points))
        for inst in self.new_insts:
            fixed = [(weight, point) for weight, point in neighbours[inst.getName()] if not isinstance(point, str)]
            total = sum(weight for weight, _ in fixed)
            where[inst.getName()] = (sum(w * p[0] for w, p in fixed) / total, sum(w * p[1] for w, p in fixed) / total) \
                if total else middle
        for _ in range(50):
            for inst in self.new_insts:
                entries = neighbours[inst.getName()]
                total = sum(weight for weight, _ in entries)
                if not total:
                    continue
                x = sum(weight * (where[p][0] if isinstance(p, str) else p[0]) for weight, p in entries) / total
                y = sum(weight * (where[p][1] if isinstance(p, str) else p[1]) for weight, p in entries) / total
                where[inst.getName()] = (x, y)
        return where

    def place(self, design):
        where = self.targets()
        boxes = self.obstacles()
        core = self.block.getCoreArea()
        rows = self.block.getRows()
        row_top = max(row.getBBox().yMax() for row in rows)
        row_height = rows[0].getBBox().yMax() - rows[0].getBBox().yMin()
        site = rows[0].getSite().getWidth()
        area = (core.xMin(), core.yMin(), core.xMax(), min(core.yMax(), row_top) - row_height)
        for inst in self.new_insts:
            x, y = self.clamp(where[inst.getName()], boxes, area)
            master = inst.getMaster()
            left = int(round((x - master.getWidth() / 2 - core.xMin()) / site)) * site + core.xMin()
            bottom = int(round((y - row_height / 2 - core.yMin()) / row_height)) * row_height + core.yMin()
            inst.setLocation(int(left), int(bottom))
            inst.setPlacementStatus("PLACED")

        new = set(inst.getName() for inst in self.new_insts)
        locked = []
        for inst in self.block.getInsts():
            if inst.getName() not in new and inst.getPlacementStatus() == "PLACED":
                inst.setPlacementStatus("LOCKED")
                locked.append(inst)
        # Legalized straight from their targets, the new cells stood as one block round the estimator's
        # registers, and its global route kept overflow after 60 iterations. The global placer spreads them
        # among the locked cells at the density and padding of the top's own placement.
        try:
            design.evalTclString(f"global_placement -skip_initial_place -density {PLACE_DENSITY} "
                                 f"-pad_left {PLACE_PADDING} -pad_right {PLACE_PADDING}")
            design.evalTclString("detailed_placement")
        finally:
            for inst in locked:
                inst.setPlacementStatus("PLACED")
        return [distance(centre(inst), self.clamp(where[inst.getName()], boxes, area)) for inst in self.new_insts]


def net_signature(net):
    pins = sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms())
    return (tuple(pins), tuple(sorted(bterm.getName() for bterm in net.getBTerms())))


def main():
    parser = argparse.ArgumentParser(description="Logic and placement of a functional ECO on a routed database")
    parser.add_argument("--db", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--new-cells", required=True, help="file for the names of the new cells, one a line")
    parser.add_argument("--held-cells", required=True,
                        help="file for the names of the start database's cells, one a line, which the routed "
                             "ECO must leave in their places")
    arguments = parser.parse_args()

    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    tech = Tech()
    design = Design(tech)
    design.readDb(arguments.db)
    block = design.getBlock()
    with open(arguments.patch) as handle:
        patch = json.load(handle)
    say(f"database {arguments.db}, patch {arguments.patch} from {patch['netlist']}")

    held = sorted(inst.getName() for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER")
    # Fill goes, so that the new cells find room, and is left to the stages after routing to place again.
    fillers = sum(inst.getMaster().getType() == "CORE_SPACER" for inst in block.getInsts())
    design.evalTclString("remove_fillers")
    say(f"fill cells removed: {fillers}, none placed again")
    signatures = {net.getName(): net_signature(net) for net in block.getNets() if not net.isSpecial()}
    blockages = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax(), b.isSoft())
                 for b in block.getBlockages()]

    eco = Eco(block, patch, arguments.prefix, say)
    exempt = eco.dead_before()

    # LOGIC
    eco.add_registers()
    eco.map_sources()
    eco.add_gates()
    sink_counts = eco.rewire_sinks()
    say("sinks rewired: " + ", ".join(f"{count} {kind}" for kind, count in sorted(sink_counts.items())))

    # REMOVED REGISTERS
    # The logic that read them is dead once the sinks are rewired, so it goes first.
    swept = eco.sweep(exempt)
    for name in patch["removed_registers"]:
        eco.remove_register(name)
    swept += eco.sweep(exempt)
    say(f"dead gates swept: {swept}; dead before the ECO and left alone: {len(exempt)}")

    # PLACEMENT
    new_names = {inst.getName() for inst in eco.new_insts}
    places = {inst.getName(): (inst.getLocation(), inst.getOrient()) for inst in block.getInsts()
              if inst.getName() not in new_names}
    moved = eco.place(design)
    shifted = [inst.getName() for inst in block.getInsts()
               if inst.getName() in places and places[inst.getName()] != (inst.getLocation(), inst.getOrient())]
    if shifted:
        raise EcoError(f"{len(shifted)} old cells moved in legalization, {plain(shifted[0])} first")
    dbu = block.getDbUnitsPerMicron()
    if moved:
        say(f"legalized new cells moved {sum(moved) / len(moved) / dbu:.2f} um on average from their targets, "
            f"at most {max(moved) / dbu:.2f} um")

    # CLOCK, SCAN ENABLE AND CHAINS
    clocks = eco.connect_clocks()
    enables = eco.connect_scan_enables()
    eco.join_chains()
    design.evalTclString("global_connect")

    # CHECKS
    problems = []
    for inst in eco.new_insts:
        for iterm in signal_iterms(inst):
            net = iterm.getNet()
            if iterm.isInputSignal() and (net is None or (driver(net) is None and not net.getBTerms())):
                problems.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()} is not driven")
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                problems.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()} has no supply")
    if problems:
        raise EcoError(f"{len(problems)} faults on new cells: " + "; ".join(problems[:10]))
    after_blockages = [(b.getBBox().xMin(), b.getBBox().yMin(), b.getBBox().xMax(), b.getBBox().yMax(), b.isSoft())
                       for b in block.getBlockages()]
    if after_blockages != blockages:
        raise EcoError("the placement blockages changed")

    # REPORT
    added = collections.Counter(inst.getMaster().getName() for inst in eco.new_insts)
    after = {net.getName(): net_signature(net) for net in block.getNets() if not net.isSpecial()}
    created = sorted(set(after) - set(signatures))
    destroyed = sorted(set(signatures) - set(after))
    changed = sorted(name for name in set(after) & set(signatures) if after[name] != signatures[name])

    def kind_of(name):
        if name.startswith(("SDF", "DFF")):
            return "flops"
        if name.startswith("TIE"):
            return "ties"
        if name.startswith(("BUF", "HB", "INV")):
            return "buffers and inverters"
        return "logic gates"

    slvt = sum(count for name, count in added.items() if name.endswith("_SL"))
    say(f"cells added: {sum(added.values())}, {slvt} of them SLVT")
    for kind, count in sorted(collections.Counter(kind_of(name) for name in added.elements()).items()):
        say(f"  {kind}: {count}")
    say(f"cells removed: {sum(eco.removed.values())} ({len(eco.removed_names)} registers, "
        f"{sum(eco.removed.values()) - len(eco.removed_names)} dead gates)")
    for kind, count in sorted(collections.Counter(kind_of(name) for name in eco.removed.elements()).items()):
        say(f"  {kind}: {count}")
    say(f"nets: {len(created)} created, {len(destroyed)} removed, {len(changed)} with other pins")
    say(f"flops added: {len(eco.new_registers)}")
    chain_of = {}
    for port, start, end, names, cost in eco.chain_joins:
        say(f"  chain {port}: {len(names)} flops between {start} and {end}, {cost / dbu:.1f} um more hops")
        chain_of.update({name: port for name in names})
    for name, reason in eco.left_off:
        say(f"  left off a chain: {name} ({reason})")
        chain_of[name] = "none"
    for inst, register in eco.new_registers:
        name = plain(inst.getName())
        say(f"  {name}: chain {chain_of.get(name, 'none')}, clock leaf {clocks[name]}, scan enable {enables[name]}")
    for name in sorted(set(clocks) - set(chain_of)):
        say(f"  {name}: clock moved to leaf {clocks[name]}")
    gained = collections.Counter(clocks.values())
    if gained:
        heaviest = max(gained, key=lambda name: (len(loads(block.findNet(name))), name))
        say(f"clock leaves that took new flops: {len(gained)}, the largest now {heaviest} with "
            f"{len(loads(block.findNet(heaviest)))} sinks ({gained[heaviest]} new)")
    say(f"removed registers: {len(eco.removed_names)}")
    for name in eco.removed_names:
        say(f"  {name}")

    # The nets with other pins lose their wires, so that the global route takes them with the new nets.
    unwired = 0
    for name in changed:
        wire = block.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)
            unwired += 1
    say(f"wires removed from {unwired} nets with other pins")

    # check_placement returns its error code (DPL-0033) on a violation.
    violations = str(design.evalTclString("check_placement -verbose")).strip()
    say("check_placement: " + (violations or "legal"))
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if violations not in ("", "0"):
        sys.exit("eco_logic: the placement is not legal, no database written")
    with open(arguments.held_cells, "w") as handle:
        handle.write("".join(f"{name}\n" for name in held))
    with open(arguments.new_cells, "w") as handle:
        handle.write("".join(f"{inst.getName()}\n" for inst in sorted(eco.new_insts, key=lambda inst: inst.getName())))
    design.writeDb(arguments.out)


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        sys.exit(f"eco_logic: {error}")
