# ============================================================================
# reservation.py
# router2's reservation of single ways, replayed on bound routing
# ============================================================================

# Before its first iteration, router2 of nextpnr 0.11 reserves for a net every
# wire that is the one way left out of its source or into one of its sinks,
# visiting the nets in a fixed order and repeating until nothing changes. A
# wire bound at STRENGTH_PLACER counts as reserved for its own net, a wire
# bound above it is no way for any net, and the search for a way looks seven
# wires deep before it assumes general routing. A sink whose ways in are all
# reserved for other nets or unusable gives "Failed to route arc" before the
# first iteration ends, and two nets that need the same one way stop the
# router at once. Used by flow/shell_lock.py (mode route) and by the lock
# unit test's replay script.

PLACER = 3
DEPTH = 7
REACH = 200


class Replay:
    def __init__(self, ctx):
        self.ctx = ctx
        self.uphill_pips = {}
        self.downhill_pips = {}
        self.output_pins = {}
        self.rebind()

    def rebind(self, changed=()):
        """Reads the bound wires again and forgets the pips into and out of
        the wires whose binding changed, so a new pass can run."""
        for wire in changed:
            for source, _ in self.uphill_pips.pop(wire, ()):
                self.downhill_pips.pop(source, None)
            for sink, _ in self.downhill_pips.pop(wire, ()):
                self.uphill_pips.pop(sink, None)
        self.reserved = {}
        self.fixed = {}
        self.origin = {}
        self.conflicts = []
        for name, net in self.ctx.nets:
            for wire, pipmap in net.wires:
                if int(pipmap.strength) == PLACER:
                    self.reserved[str(wire)] = str(name)
                elif int(pipmap.strength) > PLACER:
                    self.fixed[str(wire)] = str(name)
        self.bound = dict(self.reserved)

    # ------------------------------------------------------------ routing graph
    def uphill(self, wire):
        if wire not in self.uphill_pips:
            pips = []
            for pip in self.ctx.getPipsUphill(wire):
                pips.append((str(self.ctx.getPipSrcWire(pip)), self.ctx.checkPipAvail(pip)))
            self.uphill_pips[wire] = pips
        return self.uphill_pips[wire]

    def downhill(self, wire):
        if wire not in self.downhill_pips:
            pips = []
            for pip in self.ctx.getPipsDownhill(wire):
                pips.append((str(self.ctx.getPipDstWire(pip)), self.ctx.checkPipAvail(pip)))
            self.downhill_pips[wire] = pips
        return self.downhill_pips[wire]

    def driving_bels(self, wire):
        if wire not in self.output_pins:
            bels = []
            for pin in self.ctx.getWireBelPins(wire):
                if not str(self.ctx.getBelPinType(pin.bel, pin.pin)).endswith("PORT_IN"):
                    bels.append(str(pin.bel))
            self.output_pins[wire] = bels
        return self.output_pins[wire]

    # ------------------------------------------------------------ router2's tests
    def taken(self, wire, net):
        owner = self.reserved.get(wire)
        return owner is not None and owner != net

    def undriveable(self, wire, net, driver, depth=0):
        if depth > DEPTH:
            return False
        if wire in self.fixed or self.taken(wire, net):
            return True
        if driver in self.driving_bels(wire):
            return False
        for source, free in self.uphill(wire):
            if free and not self.undriveable(source, net, driver, depth + 1):
                return False
        return True

    def unusable(self, wire, net, sinks, depth=0):
        if depth > DEPTH:
            return False
        if self.taken(wire, net):
            return True
        if wire in sinks:
            return False
        for sink, free in self.downhill(wire):
            if free and not self.unusable(sink, net, sinks, depth + 1):
                return False
        return True

    # ------------------------------------------------------------ passes
    def placed_nets(self, skip=()):
        """(name, source wire, sink wires, driver site) of every placed net."""
        out = []
        for name, net in self.ctx.nets:
            driver = net.driver
            if str(name) in skip or driver.cell is None or driver.cell.bel is None:
                continue
            source = self.ctx.getBelPinWire(driver.cell.bel, driver.port)
            if source is None:
                continue
            sinks = []
            for user in net.users:
                if user.cell is not None and user.cell.bel is not None:
                    wire = self.ctx.getBelPinWire(user.cell.bel, user.port)
                    if wire is not None:
                        sinks.append(str(wire))
            out.append((str(name), str(source), sinks, str(driver.cell.bel)))
        return out

    def reserve(self, wire, net, start):
        if self.taken(wire, net):
            self.conflicts.append((wire, self.reserved[wire], net))
            return False
        changed = self.reserved.get(wire) != net
        self.reserved[wire] = net
        self.origin.setdefault(wire, start)
        return changed

    @staticmethod
    def first_two(pips, usable):
        found = []
        for wire, _ in pips:
            if usable(wire):
                found.append(wire)
                if len(found) == 2:
                    break
        return found

    def run(self, nets):
        changed = True
        while changed:
            changed = False
            for name, source, sinks, driver in nets:
                targets = set(sinks)
                if targets and source not in targets:
                    cursor = source
                    while True:
                        changed |= self.reserve(cursor, name, source)
                        ahead = self.first_two(self.downhill(cursor),
                                               lambda wire: not self.unusable(wire, name, targets))
                        if len(ahead) != 1 or ahead[0] in targets:
                            break
                        cursor = ahead[0]
                for sink in sinks:
                    cursor = sink
                    while True:
                        changed |= self.reserve(cursor, name, sink)
                        if cursor == source:
                            break
                        ways = self.first_two(self.uphill(cursor),
                                              lambda wire: not self.undriveable(wire, name, driver))
                        if len(ways) != 1:
                            break
                        cursor = ways[0]

    # ------------------------------------------------------------ shut sinks
    def ways_in(self, sink, net):
        count = 0
        for upstream, free in self.uphill(sink):
            if free and upstream not in self.fixed and not self.taken(upstream, net):
                count += 1
        return count

    def walls(self, sink, net, source):
        """The (owner, wire) pairs that close every way into a sink within
        REACH wires, or None when the search reaches the source, the net's
        own bound wires (at any strength: the edge clocks come routed from
        the packer), or REACH wires. Wires reserved for the net itself are
        searched through like free ones."""
        seen = {sink}
        edge = set()
        frontier = [sink]
        while frontier and len(seen) < REACH:
            ahead = []
            for wire in frontier:
                for upstream, free in self.uphill(wire):
                    if not free or upstream in seen:
                        continue
                    if upstream == source or net in (self.bound.get(upstream), self.fixed.get(upstream)):
                        return None
                    if upstream in self.fixed or self.taken(upstream, net):
                        edge.add((self.reserved.get(upstream, "(above STRENGTH_PLACER)"), upstream))
                        continue
                    seen.add(upstream)
                    ahead.append(upstream)
            frontier = ahead
        return sorted(edge) if len(seen) < REACH else None

    def shut_sinks(self, nets, skip=()):
        """(net, sink, walls) of every sink with at most two ways in that has
        no way from its source, for nets not in skip."""
        shut = []
        for name, source, sinks, _ in nets:
            if name in skip:
                continue
            for sink in sinks:
                if name in (self.bound.get(sink), self.fixed.get(sink)):
                    continue
                if sink == source:
                    continue
                owner = self.reserved.get(sink, name)
                if owner != name:
                    shut.append((name, sink, [(owner, sink)]))
                    continue
                if self.ways_in(sink, name) > 2:
                    continue
                edge = self.walls(sink, name, source)
                if edge is not None:
                    shut.append((name, sink, edge))
        return shut

