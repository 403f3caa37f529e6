#!/usr/bin/env python3
"""Maps the difference between a frozen netlist and the patched RTL's netlist onto spare cells."""

import argparse
import glob
import json
import os
import pickle
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_netlist as netlists  # noqa: E402

SPARE_KINDS = {
    "nand": "NAND2x1_ASAP7_75t_L",
    "nor": "NOR2x1_ASAP7_75t_L",
    "xor": "XOR2x1_ASAP7_75t_L",
    "inv": "INVx2_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "ao": "AO21x1_ASAP7_75t_L",
    "oa": "OA21x2_ASAP7_75t_L",
}
KIND_OF_MASTER = {master: kind for kind, master in SPARE_KINDS.items()}
FLOP_MASTER = "SDFHx1_ASAP7_75t_L"
DEPTH = 5
MAX_CONE = 600


def fail(message):
    print("eco_map: " + message, file=sys.stderr)
    sys.exit(1)

MAX_SUPPORT = 10
POOL_SIZE = 48
MAX_SHARED = 12
CONE_ALLOWANCE = 1
SHARED_COST = 6


def truth_table(support, values, ones, care, mask):
    """Pattern of the support nets -> required value, for the patterns that the care vectors show."""
    table = {}
    columns = [values[net] for net in support]
    remaining = care
    while remaining:
        bit = remaining & -remaining
        pattern = tuple(1 if column & bit else 0 for column in columns)
        same = mask
        for column, level in zip(columns, pattern):
            same &= column if level else ~column & mask
        table[pattern] = 1 if ones & bit else 0
        remaining &= ~same
    return table


def minimise(count, table):
    """A small sum of products: each term is a dict index -> level, covering the ones and no zero."""
    ones = [p for p, v in table.items() if v]
    zeros = [p for p, v in table.items() if not v]
    terms = []
    uncovered = set(ones)
    while uncovered:
        seed = min(uncovered)
        term = {i: seed[i] for i in range(count)}
        # Drop literals while no zero is covered, largest coverage first.
        for index in range(count):
            trial = {k: v for k, v in term.items() if k != index}
            if not any(all(z[k] == v for k, v in trial.items()) for z in zeros):
                term = trial
        terms.append(term)
        uncovered = {p for p in uncovered if not all(p[k] == v for k, v in term.items())}
    return terms

# CONES

class Graph:
    def __init__(self, model):
        self.model = model
        self.netlist = model.netlist

    def driver_cell(self, net):
        driver = self.model.drivers.get(net)
        if driver and self.model.kind[driver[0]] == "logic":
            return self.netlist.instances[driver[0]]
        return None

    def input_nets(self, instance):
        return [net for pin, net in instance.pins.items() if self.model.direction(instance, pin) == "input"]

    def output_nets(self, instance):
        return [net for pin, net in instance.pins.items() if self.model.direction(instance, pin) == "output"]

    def fanin(self, nets, depth):
        """Nets within depth logic cells behind the given nets, with their distance."""
        seen = {net: 0 for net in nets}
        frontier = list(nets)
        for level in range(1, depth + 1):
            following = []
            for net in frontier:
                cell = self.driver_cell(net)
                if cell is None:
                    continue
                for source in self.input_nets(cell):
                    if source not in seen:
                        seen[source] = level
                        following.append(source)
            frontier = following
        return seen

    def fanout_cells(self, net, limit=MAX_CONE):
        """Logic cells in the forward cone of a net, in topological order, and the load pins it reaches."""
        cells = set()
        frontier = [net]
        while frontier:
            following = []
            for current in frontier:
                for name, pin in self.model.loads.get(current, []):
                    if self.model.kind[name] != "logic" or name in cells:
                        continue
                    cells.add(name)
                    if len(cells) > limit:
                        return None
                    following += self.output_nets(self.netlist.instances[name])
            frontier = following
        return [name for name in self.model.topological if name in cells]

# END POINTS

def end_pins(model):
    """End point name -> (instance, pin) whose net decides it."""
    pins = {}
    for instance in model.netlist.instances.values():
        kind = model.kind[instance.name]
        if kind == "flop":
            pins["flop:" + instance.name] = (instance.name, "D")
        elif kind == "gate":
            pins["gate:" + instance.name] = (instance.name, "ENA")
        elif kind == "macro":
            for pin in instance.pins:
                if model.direction(instance, pin) == "input" and not model.is_clock_pin(instance, pin):
                    pins["macro:%s/%s" % (instance.name, pin)] = (instance.name, pin)
    for port in model.netlist.outputs:
        pins["port:" + port] = ("", port)
    return pins


def pin_net(model, instance_name, pin):
    if not instance_name:
        return model.netlist.resolve(pin)
    return model.netlist.instances[instance_name].pins.get(pin)


class Mapper:
    sat_command = None

    def __init__(self, frozen, patched, excluded_ports):
        self.frozen = frozen
        self.patched = patched
        self.graph = Graph(frozen)
        self.patched_graph = Graph(patched)
        self.mask = frozen.mask
        self.excluded_ports = excluded_ports
        self.verbose = False
        self.prover = netlists.Prover(Mapper.sat_command)
        self.counterexamples = []

    def targets(self):
        """Frozen end points and the values that the patched netlist gives them."""
        frozen_ends = self.frozen.endpoints()
        patched_ends = self.patched.endpoints()
        self.frozen_pins = end_pins(self.frozen)
        self.patched_pins = end_pins(self.patched)
        wanted = {}
        for name, value in frozen_ends.items():
            if name.startswith("port:") and any(name[5:].startswith(p) for p in self.excluded_ports):
                continue
            if name in patched_ends:
                wanted[name] = patched_ends[name]
            elif name.startswith("gate:"):
                # A clock gate cloned by the tree (clone_N_ and the gate's name with _ for . [ and ]) follows
                # its original.
                match = re.match(r"gate:clone_\d+_(.*)$", name)
                twins = [other for other in patched_ends if match and other.startswith("gate:")
                         and re.sub(r"[.\[\]]", "_", other[5:]) == match.group(1)]
                if not twins:
                    fail("clock gate %s has no twin in the patched netlist" % name)
                wanted[name] = patched_ends[twins[0]]
            elif name.startswith("flop:spare_"):
                continue
            else:
                fail("end point %s is missing from the patched netlist" % name)
        missing = [name for name in patched_ends if name not in frozen_ends]
        self.new_flops = [name[5:] for name in missing if name.startswith("flop:")]
        others = [name for name in missing if not name.startswith("flop:")]
        if others:
            fail("end points of the patched netlist without a frozen twin: %s" % ", ".join(others[:10]))
        return frozen_ends, wanted

    def run(self, spare_flop_names):
        frozen_ends, wanted = self.targets()
        values = self.frozen.values

        # New registers take spare flops: their state becomes a cut point of the frozen netlist.
        self.flop_of = {}
        for register, spare in zip(sorted(self.new_flops), spare_flop_names):
            self.flop_of[register] = spare
        if len(self.flop_of) < len(self.new_flops):
            fail("%d new registers, %d spare flops" % (len(self.new_flops), len(spare_flop_names)))
        self.new_state_nets = {}
        for register, spare in self.flop_of.items():
            state = self.patched.states[register]
            net = "eco_state_" + spare
            values[net] = state
            self.new_state_nets[register] = net
            self.prover.rename(net, "S_" + re.sub(r"\W", "_", register))

        self.substitutions = []
        self.shared_functions(frozen_ends, wanted)
        changed = {name for name in wanted if frozen_ends[name] != wanted[name]}
        for register in self.new_flops:
            changed.add("new:" + register)
        print("eco_map: %d changed end points, %d new registers" % (len(changed) - len(self.new_flops), len(self.new_flops)))
        self.changed_initial = sorted(changed)
        rounds = 0
        while changed:
            rounds += 1
            if rounds > 200:
                fail("no convergence after 200 replacements")
            best = self.best_replacement(changed, wanted)
            if best is None:
                fail("no replacement fixes %s" % ", ".join(sorted(changed)[:8]))
            self.apply(best, wanted)
            frozen_ends = self.current_ends()
            changed = {name for name in wanted if frozen_ends[name] != wanted[name]}
            changed |= {"new:" + r for r in self.new_flops if not any(s["target"] == ("new", r) for s in self.substitutions)}
            print("eco_map: replacement %d at %s fixes to %d left, %d cells" % (
                rounds, best["describe"], len(changed), best["cost"]))
        return self.substitutions

    def shared_functions(self, frozen_ends, wanted):
        """New functions that several changed end points share (a decode of the new op, a register's write
        enable), made once from frozen nets and offered to every later point."""
        changed = [end for end in wanted if frozen_ends[end] != wanted[end]]
        patched_nets = [pin_net(self.patched, *self.patched_pins[end]) for end in changed if end in self.patched_pins]
        patched_nets += [self.patched.netlist.instances[r].pins["D"] for r in self.new_flops]
        index = self.value_index(set())
        reach = {}
        for end_net in patched_nets:
            for net in self.patched_graph.fanin([end_net], DEPTH):
                reach[net] = reach.get(net, 0) + 1
        candidates = []
        for net, count in reach.items():
            value = self.patched.values.get(net)
            if count < 3 or value is None or value in (0, self.mask) or self.patched_graph.driver_cell(net) is None:
                continue
            if value in index or (value ^ self.mask) in index:
                continue
            candidates.append((-count, net))
        made = 0
        seen = set()
        for _, net in sorted(candidates):
            value = self.patched.values[net]
            if value in seen or (value ^ self.mask) in seen or made >= MAX_SHARED:
                continue
            pool = self.pool([], [net], set())
            found = self.resubstitute(pool, value, self.mask, None)
            if found is None or found["cost"] > SHARED_COST:
                continue
            # A shared function is kept only where it is proved equal to the patched net.
            name = "eco_shared_%d" % (made + 1)
            self.prover.define(name, found["support"], found["terms"])
            if not self.prover.equal(self.patched, net, self.frozen, name):
                del self.prover.virtual[name]
                continue
            seen.add(value)
            made += 1
            function = {"target": ("shared", net), "value": found["value"], "fixed": 0, "cost": found["cost"],
                      "logic": found, "describe": "shared %s" % net, "new_net": "eco_shared_%d" % made}
            self.substitutions.append(function)
            self.frozen.values[function["new_net"]] = found["value"]
            print("eco_map: shared function %s of %d changed end points, %d cells" % (net, reach[net], found["cost"]))

    def current_ends(self):
        return self.frozen.endpoints(self.frozen.values)

    # CANDIDATES

    def patched_value(self, name):
        return self.patched.values[name]

    def end_value_pin(self, end):
        if end.startswith("new:"):
            return None
        instance, pin = self.frozen_pins[end]
        return instance, pin

    def best_replacement(self, changed, wanted):
        values = self.frozen.values
        ends_now = self.current_ends()

        # New registers first: their D is a point of its own, fully specified by the patched netlist.
        for end in sorted(changed):
            if end.startswith("new:"):
                register = end[4:]
                net = self.patched.netlist.instances[register].pins["D"]
                need = self.patched.values[net]
                pool = self.pool([], [net], set())
                found = self.resubstitute(pool, need, self.mask, None)
                exact = self.cone(net, set())
                if exact is not None and (found is None or exact["cost"] <= found["cost"] + CONE_ALLOWANCE):
                    found = exact
                if found is None:
                    fail("no logic found for the D input of new register " + register)
                return {"target": ("new", register), "value": need, "cost": found["cost"], "logic": found,
                        "fixed": 1, "describe": "new register " + register}

        changed_ends = [end for end in changed if not end.startswith("new:")]
        end_nets = {}
        for end in wanted:
            instance, pin = self.frozen_pins[end]
            end_nets[end] = pin_net(self.frozen, instance, pin)
        changed_nets = [end_nets[end] for end in changed_ends]
        patched_nets = [pin_net(self.patched, *self.patched_pins[end]) for end in changed_ends]
        by_net = {}
        for end, net in end_nets.items():
            by_net.setdefault(net, []).append(end)

        # Rectification points: frozen nets behind the changed end points, and the end pins themselves.
        options = []
        for end in changed_ends:
            options.append(("pin", end, end_nets[end], [], [end]))
        for net in self.graph.fanin(changed_nets, DEPTH):
            if self.graph.driver_cell(net) is None or net not in values:
                continue
            cone_cells = self.graph.fanout_cells(net)
            if cone_cells is None:
                continue
            forward = self.forward_nets(net, cone_cells)
            reached = [end for n in forward for end in by_net.get(n, [])]
            if any(end in changed for end in reached):
                options.append(("net", net, net, cone_cells, reached))
        # Points whose end points all change come first: a point that also reaches unchanged end points
        # is mostly a shared decode that no new function can serve.
        def rank(option):
            count = sum(1 for end in option[4] if end in changed)
            return (-round(count / max(1, len(option[4])), 1), -count)
        options.sort(key=rank)

        best = None
        evaluated = 0
        for kind, handle, net, cone_cells, reached in options:
            count = sum(1 for end in reached if end in changed)
            if best is not None and count <= best["fixed"]:
                continue
            if kind == "net":
                evaluated += 1
                if evaluated > 200:
                    continue
            care = self.care(kind, handle, net, cone_cells, reached, wanted)
            if self.verbose and kind == "net":
                print("eco_map:   point %s reaches %d changed, %d cells, %s" % (
                    net, count, len(cone_cells), "infeasible" if care is None else "feasible"))
            if care is None:
                continue
            care1, care0 = care
            excluded = set() if kind == "pin" else set(self.forward_nets(net, cone_cells))
            pool = self.pool([net] + [end_nets[end] for end in reached], patched_nets, excluded)
            found = self.resubstitute(pool, care1, care1 | care0, net if net in values else None)
            # At a flop's D the patched netlist's own cone, down to nets that the frozen one has, is exact where a
            # learned function is only as good as its vectors, so it is taken unless it costs far more.
            if kind == "pin" and handle in self.patched_pins:
                target_net = pin_net(self.patched, *self.patched_pins[handle])
                exact = self.cone(target_net, set())
                if found is not None:
                    self.prover.define("eco_trial", found["support"], found["terms"])
                    if not self.prover.equal(self.patched, target_net, self.frozen, "eco_trial"):
                        found = None
                        if self.prover.counterexample:
                            self.counterexamples.append(self.prover.counterexample)
                    del self.prover.virtual["eco_trial"]
                    self.prover.cache = {key: proved for key, proved in self.prover.cache.items() if key[3] != "eco_trial"}
                if exact is not None and (found is None or exact["cost"] <= found["cost"] + CONE_ALLOWANCE):
                    exact["value"] = self.patched.values[pin_net(self.patched, *self.patched_pins[handle])]
                    exact["net"] = pin_net(self.patched, *self.patched_pins[handle])
                    found = exact
            if self.verbose and kind == "net":
                print("eco_map:     %s" % ("no function of %d pool nets" % len(pool) if found is None else "cost %d" % found["cost"]))
            if found is None:
                continue
            if best is None or (count, -found["cost"]) > (best["fixed"], -best["cost"]):
                target = ("pin", self.frozen_pins[handle]) if kind == "pin" else ("net", net)
                best = {"target": target, "value": found["value"], "fixed": count, "cost": found["cost"],
                        "logic": found, "describe": "%s %s" % (kind, handle)}
        return best

    def care(self, kind, handle, net, cone_cells, reached, wanted):
        """Vectors where the point must be 1 and where it must be 0 for every end point that it reaches."""
        ok = []
        for level in (0, self.mask):
            if kind == "pin":
                values = self.frozen.values
                instance, pin = self.frozen_pins[handle]
                if not instance:
                    return None
                cell = self.frozen.netlist.instances[instance]
                old_net = cell.pins[pin]
                cell.pins[pin] = "eco_trial"
                values["eco_trial"] = level
                try:
                    passing = ~(self.end_value(handle, values) ^ wanted[handle]) & self.mask
                finally:
                    cell.pins[pin] = old_net
                    del values["eco_trial"]
            else:
                values = dict(self.frozen.values)
                values[net] = level
                for name in cone_cells:
                    self.frozen.evaluate_instance(self.frozen.netlist.instances[name], values)
                passing = self.mask
                for end in reached:
                    passing &= ~(self.end_value(end, values) ^ wanted[end]) & self.mask
            ok.append(passing)
        ok0, ok1 = ok
        if (ok0 | ok1) != self.mask:
            return None
        return ok1 & ~ok0 & self.mask, ok0 & ~ok1 & self.mask

    def pool(self, frozen_nets, patched_nets, excluded):
        """Frozen nets that a new function may read: those near the point, and those equal to a net of the
        patched cone (either polarity), with the new registers' states."""
        values = self.frozen.values
        index = self.value_index(excluded)
        nets = []
        seen = set()

        def add(net):
            value = values.get(net)
            if net in excluded or value is None or value in (0, self.mask) or net.startswith("1'b"):
                return
            if value in seen or (value ^ self.mask) in seen:
                return
            driver = self.frozen.drivers.get(net)
            if driver and self.frozen.kind[driver[0]] == "gate":
                return
            seen.add(value)
            nets.append(net)

        for net in self.graph.fanin(frozen_nets[:8], DEPTH + 2):
            add(net)
        for net in self.patched_graph.fanin(patched_nets, DEPTH + 2):
            value = self.patched.values.get(net)
            if value is None:
                continue
            if value in index:
                add(index[value])
            elif (value ^ self.mask) in index:
                add(index[value ^ self.mask])
        for net in self.new_state_nets.values():
            add(net)
        for done in self.substitutions:
            if done.get("new_net") in values:
                add(done["new_net"])
        return nets

    def trial_pin(self, end, new, wanted):
        instance, pin = self.frozen_pins[end]
        values = self.frozen.values
        if not instance:
            return (1, 0) if new == wanted[end] else (0, 1)
        cell = self.frozen.netlist.instances[instance]
        old_net = cell.pins[pin]
        cell.pins[pin] = "eco_trial"
        values["eco_trial"] = new
        try:
            after = self.end_value(end, values)
        finally:
            cell.pins[pin] = old_net
            del values["eco_trial"]
        return (1, 0) if after == wanted[end] else (0, 1)

    def twin_pin(self, end):
        fail("no patched end point for " + end)

    def forward_nets(self, net, cone_cells):
        nets = [net]
        for name in cone_cells:
            nets += self.graph.output_nets(self.frozen.netlist.instances[name])
        return nets

    def trial(self, net, new, cone_cells, wanted, ends_now):
        values = dict(self.frozen.values)
        values[net] = new
        for name in cone_cells:
            self.frozen.evaluate_instance(self.frozen.netlist.instances[name], values)
        touched = set(self.forward_nets(net, cone_cells))
        fixed = broken = 0
        for end, (instance, pin) in self.frozen_pins.items():
            if end not in wanted:
                continue
            end_net = pin_net(self.frozen, instance, pin)
            if end_net not in touched:
                continue
            now = self.end_value(end, values)
            before = ends_now[end] == wanted[end]
            after = now == wanted[end]
            if after and not before:
                fixed += 1
            elif before and not after:
                broken += 1
        return fixed, broken

    def end_value(self, end, values):
        instance, pin = self.frozen_pins[end]
        if end.startswith("gate:"):
            cell = self.frozen.netlist.instances[instance]
            return values.get(cell.pins.get("ENA"), 0) | values.get(cell.pins.get("SE"), 0)
        if end.startswith("flop:"):
            cell = self.frozen.netlist.instances[instance]
            library = self.frozen.cells[cell.cell]
            pins = {p: values.get(n, 0) for p, n in cell.pins.items() if self.frozen.direction(cell, p) == "input"}
            expression = self.frozen.expression(library["next_state"])
            for variable in netlists.expression_variables(expression):
                pins.setdefault(variable, 0)
            return netlists.evaluate(expression, pins, self.mask)
        return values.get(pin_net(self.frozen, instance, pin), 0)

    def value_index(self, excluded):
        index = {}
        for net, value in self.frozen.values.items():
            if net in excluded or net.startswith("1'b"):
                continue
            if value == 0 or value == self.mask:
                continue
            driver = self.frozen.drivers.get(net)
            if driver and self.frozen.kind[driver[0]] == "gate":
                continue
            index.setdefault(value, net)
        for register, net in self.new_state_nets.items():
            index.setdefault(self.frozen.values[net], net)
        for done in getattr(self, "substitutions", []):
            if done.get("new_net") in self.frozen.values and done["target"][0] == "shared":
                index.setdefault(self.frozen.values[done["new_net"]], done["new_net"])
        return index

    def cone(self, net, excluded):
        """The patched cells behind net down to nets that the frozen netlist already has, each match proved."""
        index = {}
        for frozen_net, value in self.frozen.values.items():
            if frozen_net in excluded or frozen_net.startswith("1'b") or value in (0, self.mask):
                continue
            driver = self.frozen.drivers.get(frozen_net)
            if driver and self.frozen.kind[driver[0]] == "gate":
                continue
            index.setdefault(value, []).append(frozen_net)
        for done in self.substitutions:
            if done["target"][0] == "shared" and done["new_net"] in self.frozen.values:
                index.setdefault(self.frozen.values[done["new_net"]], []).insert(0, done["new_net"])
        for register, state in self.new_state_nets.items():
            index.setdefault(self.frozen.values[state], []).insert(0, state)
        cells = []
        leaves = {}
        seen = set()

        def visit(current, top):
            value = self.patched.values.get(current)
            if value is None:
                return False
            for invert, key in ((False, value), (True, value ^ self.mask)):
                for candidate in index.get(key, [])[:4]:
                    if self.prover.equal(self.patched, current, self.frozen, candidate, invert):
                        leaves[current] = (candidate, invert)
                        return True
            if True:
                if value == 0 or value == self.mask:
                    if current.startswith("1'b") or self.patched_graph.driver_cell(current) is None:
                        leaves[current] = ("1'b1" if value else "1'b0", False)
                        return True
            cell = self.patched_graph.driver_cell(current)
            if cell is None:
                return False
            if cell.name in seen:
                return True
            seen.add(cell.name)
            for source in self.patched_graph.input_nets(cell):
                if not visit(source, False):
                    return False
            cells.append(cell.name)
            return True

        if not visit(net, True):
            return None
        logic = []
        for name in cells:
            cell = self.patched.netlist.instances[name]
            library = self.patched.cells[cell.cell]
            for pin, text in library["functions"].items():
                if pin in cell.pins:
                    inputs = {p: n for p, n in cell.pins.items() if self.patched.direction(cell, p) == "input"}
                    logic.append((cell.pins[pin], self.patched.expression(text), inputs))
        # Cost in two-input gates, as a learned function's is counted: a cell of n inputs is about n - 1.
        cost = sum(max(1, len(netlists.expression_variables(expression)) - 1) for _, expression, _ in logic)
        return {"cells": cells, "leaves": leaves, "cost": cost, "gates": logic, "net": net}

    def resubstitute(self, pool, ones, care, first):
        """The cheapest of the searches that start from the point's old value alone and from it with each
        shared function, since the greedy choice alone can miss a shared decode."""
        best = self.resubstitute_from(pool, ones, care, [first] if first else [])
        for done in self.substitutions:
            if done["target"][0] != "shared":
                continue
            start = ([first] if first else []) + [done["new_net"]]
            found = self.resubstitute_from(pool, ones, care, start)
            if found is not None and (best is None or found["cost"] < best["cost"]):
                best = found
        return best

    def resubstitute_from(self, pool, ones, care, start):
        """A function of at most MAX_SUPPORT pool nets that is 1 on ones and 0 on the rest of care, with the
        nets chosen greedily by the conflicts that they resolve, first the point's own old value."""
        values = self.frozen.values
        zeros = care & ~ones & self.mask

        def split(patterns, value):
            result = []
            for pattern in patterns:
                for part in (pattern & value, pattern & ~value & self.mask):
                    if part & care:
                        result.append(part)
            return result

        # Impurity of the patterns: it falls with every literal that narrows the vectors that must change,
        # where a plain count of conflicts would stay level until the last one.
        def conflicts(patterns):
            total = 0.0
            for pattern in patterns:
                high = (pattern & ones).bit_count()
                low = (pattern & zeros).bit_count()
                if high and low:
                    total += high * low / (high + low)
            return total

        support = []
        patterns = [self.mask]
        current = conflicts(patterns)
        for net in start:
            if not current:
                break
            trial = split(patterns, values[net])
            if conflicts(trial) < current:
                support.append(net)
                patterns = trial
                current = conflicts(trial)
        # Only the candidates that help most on their own are searched further.
        ranked = sorted(pool, key=lambda candidate: conflicts(split(patterns, values[candidate])))
        pool = ranked[:POOL_SIZE]
        while current:
            if len(support) >= MAX_SUPPORT:
                return None
            choice = None
            for candidate in pool:
                if candidate in support:
                    continue
                trial = split(patterns, values[candidate])
                score = conflicts(trial)
                if choice is None or score < choice[0]:
                    choice = (score, candidate, trial)
            if choice is None or choice[0] >= current - 1e-9:
                return None
            current, candidate, patterns = choice
            support.append(candidate)
        table = truth_table(support, values, ones, care, self.mask)
        terms = minimise(len(support), table)
        value = 0
        for term in terms:
            product = self.mask
            for index, level in term.items():
                product &= values[support[index]] if level else ~values[support[index]] & self.mask
            value |= product
        literals = sum(len(term) for term in terms)
        cost = max(0, literals - 1) + max(0, len(terms) - 1)
        return {"support": support, "terms": terms, "value": value, "cost": cost}

    def apply(self, best, wanted):
        values = self.frozen.values
        value = best["value"]
        self.substitutions.append(best)
        kind, handle = best["target"]
        if kind == "net":
            # The replaced net keeps its driver, which the patch may still read; its loads move to a new net.
            cone_cells = self.graph.fanout_cells(handle)
            new_net = "eco_net_%d" % len(self.substitutions)
            best["new_net"] = new_net
            best["moved_loads"] = list(self.frozen.loads.get(handle, []))
            for name, pin in best["moved_loads"]:
                self.frozen.netlist.instances[name].pins[pin] = new_net
            self.frozen.loads[new_net] = best["moved_loads"]
            self.frozen.loads[handle] = []
            values[new_net] = value
            for name in cone_cells:
                self.frozen.evaluate_instance(self.frozen.netlist.instances[name], values)
        elif kind == "pin":
            instance, pin = handle
            new_net = "eco_pin_%d" % len(self.substitutions)
            best["new_net"] = new_net
            best["old_net"] = self.frozen.netlist.instances[instance].pins[pin]
            best["moved_loads"] = [(instance, pin)]
            self.frozen.netlist.instances[instance].pins[pin] = new_net
            self.frozen.loads.setdefault(new_net, []).append((instance, pin))
            loads = self.frozen.loads.get(best["old_net"], [])
            if (instance, pin) in loads:
                loads.remove((instance, pin))
            values[new_net] = value
        else:
            best["new_net"] = "eco_d_" + self.flop_of[handle]
            values[best["new_net"]] = value

# MAIN

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file or glob of the cells")
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros")
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="input held at a value")
    parser.add_argument("--exclude-port", action="append", default=["scan_out"], help="outputs not compared")
    parser.add_argument("--spares", help="unused spare cells: name master x y, one a line")
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--bias", action="append", default=[], help="cut point pattern held mostly at 0 or 1")
    parser.add_argument("--seeds-per-end", type=int, default=8)
    parser.add_argument("--max-seeds", type=int, default=256)
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--sat-command", required=True, help="SAT solver; {cnf} and {proof} are filled in")
    parser.add_argument("--reuse", action="store_true", help="take the mapping of an earlier run from --out")
    parser.add_argument("--check-width", type=int, default=65536)
    parser.add_argument("--places", help="instance centres of the frozen layout")
    parser.add_argument("--chains", help="scan chain file of the frozen layout")
    parser.add_argument("--spare-liberty", help="Liberty of the spare masters alone")
    parser.add_argument("--map-command", help="maps the patch; {library}, {input}, {output} and {log} are filled in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    Mapper.sat_command = args.sat_command
    frozen_netlist = netlists.Netlist(args.frozen)
    patched_netlist = netlists.Netlist(args.patched)
    wanted = {i.cell for i in frozen_netlist.instances.values()} | {i.cell for i in patched_netlist.instances.values()}
    paths = sorted({p for pattern in args.liberty for p in glob.glob(pattern)})
    if not paths:
        fail("no Liberty files")
    cells = netlists.read_liberty(paths, wanted)
    netlists.Model.macro_directions = netlists.read_lef_directions(args.lef)
    held = {}
    for item in args.hold:
        name, value = item.split("=")
        held[name] = int(value)
    biased = []
    for item in args.bias:
        pattern, level = item.rsplit("=", 1)
        biased.append((pattern, int(level)))
    frozen = netlists.Model(frozen_netlist, cells, held=held, width=args.width, biased=biased)
    patched = netlists.Model(patched_netlist, cells, held=held, width=args.width, biased=biased)
    frozen.simulate()
    patched.simulate()

    # Rare differences: blocks of vectors near the vectors that show each changed end point.
    mapper = Mapper(frozen, patched, args.exclude_port)
    frozen_ends, wanted_ends = mapper.targets()
    seeds = []
    for name in sorted(wanted_ends):
        difference = frozen_ends[name] ^ wanted_ends[name]
        taken = 0
        while difference and taken < args.seeds_per_end:
            bit = difference & -difference
            position = bit.bit_length() - 1
            if position not in seeds:
                seeds.append(position)
            difference &= ~bit
            taken += 1
    seeds = seeds[:args.max_seeds]
    print("eco_map: %d vectors, %d changed end points, %d seed vectors" % (
        args.width, sum(1 for n in wanted_ends if frozen_ends[n] != wanted_ends[n]), len(seeds)))
    spare_flops = []
    if args.spares:
        for line in open(args.spares):
            words = line.split()
            if words and words[1] == FLOP_MASTER:
                spare_flops.append(words[0])

    reuse = os.path.join(args.out, "mapping.pickle")
    if args.reuse and os.path.exists(reuse):
        with open(reuse, "rb") as handle:
            mapper, substitutions = pickle.load(handle)
        args.rounds = 0
    # Each patch is checked on a fresh set of vectors. Vectors of that set where an end point still differs
    # join the next round's set as seeds, up to --rounds rounds; a patch that still fails stops the script.
    for round_index in range(args.rounds):
        frozen_netlist = netlists.Netlist(args.frozen)
        patched_netlist = netlists.Netlist(args.patched)
        frozen = netlists.Model(frozen_netlist, cells, held=held, width=args.width, biased=biased, seeds=seeds)
        patched = netlists.Model(patched_netlist, cells, held=held, width=args.width, biased=biased, seeds=seeds)
        frozen.simulate()
        patched.simulate()
        mapper = Mapper(frozen, patched, args.exclude_port)
        mapper.verbose = args.verbose
        substitutions = mapper.run(spare_flops)
        salt = "check%d" % (round_index + 1)
        failing = replay(args, cells, held, biased, substitutions, mapper, salt)
        print("eco_map: round %d, check on %d fresh vectors (%s): %d end points differ, %d learned functions "
              "disproved" % (round_index + 1, args.check_width, salt, len(failing), len(mapper.counterexamples)))
        # A learned function that the prover disproved was replaced by the patched cone; its counterexample
        # joins the next round's vectors, so that a smaller proved function can be learned there.
        for index, example in enumerate(mapper.counterexamples):
            seeds.append(dict(example, **{"#": len(seeds) * 7919 + index}))
        if not failing and (not mapper.counterexamples or round_index + 1 >= args.rounds - 1):
            break
        if not failing:
            continue
        added = 0
        for name, difference in failing:
            taken = 0
            while difference and taken < args.seeds_per_end:
                bit = difference & -difference
                seeds.append((salt, args.check_width, bit.bit_length() - 1))
                difference &= ~bit
                taken += 1
                added += 1
        print("eco_map: %d seed vectors from the check join the next round" % added)
    else:
        if not args.reuse:
            fail("the patch still differs on fresh vectors after %d rounds" % args.rounds)
    if not args.reuse:
        os.makedirs(args.out, exist_ok=True)
        with open(reuse, "wb") as handle:
            pickle.dump((mapper, substitutions), handle)
    total = sum(s["cost"] for s in substitutions)
    print("eco_map: %d replacements, about %d two-input gates" % (len(substitutions), total))
    if args.places:
        emit(mapper, substitutions, args)
    for s in substitutions:
        logic = s["logic"]
        if "support" in logic:
            detail = "%d terms over %s" % (len(logic["terms"]), ", ".join(logic["support"]))
        else:
            detail = "%d patched cells" % len(logic["cells"])
        print("  %-55s %3d  %s" % (s["describe"][:55], s["cost"], detail[:150]))



def logic_sources(logic):
    if "support" in logic:
        return list(logic["support"])
    return [net for net, invert in logic["leaves"].values() if not net.startswith("1'b")]


def logic_value(logic, values, mask):
    """A replacement's value: its sum of products over frozen nets, or the patched cone over its leaves."""
    if "support" in logic:
        value = 0
        for term in logic["terms"]:
            product = mask
            for index, level in term.items():
                support = values[logic["support"][index]]
                product &= support if level else ~support & mask
            value |= product
        return value
    local = {}
    for patched_net, (frozen_net, invert) in logic["leaves"].items():
        if frozen_net in ("1'b0", "1'b1"):
            local[patched_net] = mask if frozen_net == "1'b1" else 0
        else:
            local[patched_net] = values[frozen_net] ^ (mask if invert else 0)
    for output, expression, inputs in logic["gates"]:
        local[output] = netlists.evaluate(expression, {pin: local[net] for pin, net in inputs.items()}, mask)
    return local[logic["net"]]


def verilog_expression(node, names):
    kind = node[0]
    if kind == "var":
        return names[node[1]]
    if kind == "const":
        return "1'b%d" % node[1]
    if kind == "not":
        return "~(%s)" % verilog_expression(node[1], names)
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return "(%s %s %s)" % (verilog_expression(node[1], names), operator, verilog_expression(node[2], names))


def replay(args, cells, held, biased, substitutions, mapper, salt):
    """The end points that still differ when the patch is applied on a fresh set of vectors, with the vectors
    where they differ."""
    frozen = netlists.Model(netlists.Netlist(args.frozen), cells, held=held, width=args.check_width, biased=biased, salt=salt)
    patched = netlists.Model(netlists.Netlist(args.patched), cells, held=held, width=args.check_width, biased=biased, salt=salt)
    frozen.simulate()
    patched.simulate()
    check = Mapper(frozen, patched, args.exclude_port)
    frozen_ends, wanted = check.targets()
    check.new_state_nets = {}
    for register, net in mapper.new_state_nets.items():
        frozen.values[net] = patched.states[register]
        check.new_state_nets[register] = net
    check.flop_of = dict(mapper.flop_of)
    check.substitutions = []
    for done in substitutions:
        value = logic_value(done["logic"], frozen.values, check.mask)
        replica = dict(done, value=value)
        kind, handle = done["target"]
        if kind == "shared":
            check.substitutions.append(replica)
            frozen.values[done["new_net"]] = value
        elif kind == "new":
            check.substitutions.append(replica)
            new_flop = patched.netlist.instances[handle].pins["D"]
            difference = value ^ patched.values[new_flop]
            if difference:
                return [("new:" + handle, difference)]
        else:
            before = len(check.substitutions)
            check.apply(replica, wanted)
            # apply names the new net by its count, as the mapping did.
            check.substitutions[-1]["new_net"] = done["new_net"]
            if check.substitutions[-1]["new_net"] not in frozen.values:
                frozen.values[done["new_net"]] = value
    ends = check.current_ends()
    return [(name, ends[name] ^ wanted[name]) for name in sorted(wanted) if ends[name] != wanted[name]]


# PATCH
# The replacements' functions become one module, which synthesis maps onto the spare masters alone; each of
# its cells then takes the nearest unused spare of its master.

def read_places(path):
    places = {}
    for line in open(path):
        words = line.split()
        if len(words) < 4:
            fail("unparsed line in %s: %s" % (path, line.strip()))
        places[words[0].replace("\\", "")] = (words[1], float(words[2]), float(words[3]))
    return places


def read_spares(path):
    spares = []
    for line in open(path):
        words = line.split()
        if len(words) != 4:
            fail("unparsed line in %s: %s" % (path, line.strip()))
        spares.append({"name": words[0].replace("\\", ""), "master": words[1], "x": float(words[2]), "y": float(words[3])})
    return spares


def used_shared(substitutions):
    """Shared functions that a point reads, directly or through another shared function."""
    shared = {s["new_net"]: s for s in substitutions if s["target"][0] == "shared"}
    needed = set()
    frontier = [s for s in substitutions if s["target"][0] != "shared"]
    while frontier:
        following = []
        for s in frontier:
            for net in logic_sources(s["logic"]):
                if net in shared and net not in needed:
                    needed.add(net)
                    following.append(shared[net])
        frontier = following
    return [s for s in substitutions if s["target"][0] != "shared" or s["new_net"] in needed]


def verilog_name(index):
    return "n%d" % index


def write_patch(substitutions, path):
    """The patch as a module: inputs are frozen nets, outputs the replacements' new nets."""
    produced = {s["new_net"] for s in substitutions}
    inputs = []
    for s in substitutions:
        if "support" in s["logic"]:
            sources = s["logic"]["support"]
        else:
            sources = [net for net, invert in s["logic"]["leaves"].values() if not net.startswith("1'b")]
        for net in sources:
            if net not in produced and net not in inputs:
                inputs.append(net)
    names = {}
    for net in inputs + [s["new_net"] for s in substitutions]:
        names[net] = verilog_name(len(names))
    lines = ["module eco_patch (%s);" % ", ".join(names[n] for n in inputs + [s["new_net"] for s in substitutions])]
    for net in inputs:
        lines.append("  input %s;" % names[net])
    for s in substitutions:
        lines.append("  output %s;" % names[s["new_net"]])
    wires = 0
    for s in substitutions:
        if "support" not in s["logic"]:
            logic = s["logic"]
            local = {}
            for patched_net, (frozen_net, invert) in logic["leaves"].items():
                source = frozen_net if frozen_net.startswith("1'b") else names[frozen_net]
                local[patched_net] = ("~" if invert else "") + source
            for output, expression, pins in logic["gates"]:
                wires += 1
                wire = "w%d" % wires
                lines.append("  wire %s;" % wire)
                lines.append("  assign %s = %s;" % (wire, verilog_expression(expression, {p: local[n] for p, n in pins.items()})))
                local[output] = wire
            lines.append("  assign %s = %s;" % (names[s["new_net"]], local[logic["net"]]))
            continue
        support = s["logic"]["support"]
        products = []
        for term in s["logic"]["terms"]:
            literals = [("" if level else "~") + names[support[index]] for index, level in sorted(term.items())]
            products.append("(" + " & ".join(literals) + ")" if literals else "1'b1")
        lines.append("  assign %s = %s;" % (names[s["new_net"]], " | ".join(products) if products else "1'b0"))
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return names, inputs


# Cells of a kind that the spares hold too few of, in two-input cells: AO21 is NAND(NAND(A1, A2), INV(B)) and
# OA21 is NOR(NOR(A1, A2), INV(B)); a buffer is two inverters.
DECOMPOSITIONS = {
    "AO21x1_ASAP7_75t_L": [("INVx2_ASAP7_75t_L", {"A": "B"}, "b"), ("NAND2x1_ASAP7_75t_L", {"A": "A1", "B": "A2"}, "a"),
                           ("NAND2x1_ASAP7_75t_L", {"A": ":a", "B": ":b"}, "Y")],
    "OA21x2_ASAP7_75t_L": [("INVx2_ASAP7_75t_L", {"A": "B"}, "b"), ("NOR2x1_ASAP7_75t_L", {"A": "A1", "B": "A2"}, "a"),
                           ("NOR2x1_ASAP7_75t_L", {"A": ":a", "B": ":b"}, "Y")],
    "BUFx2_ASAP7_75t_L": [("INVx2_ASAP7_75t_L", {"A": "A"}, "a"), ("INVx2_ASAP7_75t_L", {"A": ":a"}, "Y")],
}


def decompose_excess(mapped, placement):
    counts = {}
    for instance in mapped.instances.values():
        counts[instance.cell] = counts.get(instance.cell, 0) + 1
    for master, rule in DECOMPOSITIONS.items():
        excess = counts.get(master, 0) - len(placement.free.get(master, []))
        if excess <= 0:
            continue
        victims = sorted(name for name, instance in mapped.instances.items() if instance.cell == master)[-excess:]
        for name in victims:
            instance = mapped.instances.pop(name)
            for cell, pins, output in rule:
                part = netlists.Instance("%s_%s" % (name, output), cell)
                for pin, source in pins.items():
                    part.pins[pin] = "%s_%s" % (name, source[1:]) if source.startswith(":") else instance.pins[source]
                part.pins["Y"] = instance.pins["Y"] if output == "Y" else "%s_%s" % (name, output)
                mapped.instances[part.name] = part
        print("eco_map: %d %s made of two-input spares, %d left of that kind" % (excess, master, len(placement.free.get(master, []))))


class Placement:
    def __init__(self, places, spares, model):
        self.places = places
        self.free = {}
        for spare in spares:
            self.free.setdefault(spare["master"], []).append(spare)
        self.model = model
        self.taken = []

    def net_points(self, net):
        points = []
        driver = self.model.drivers.get(net)
        if driver and driver[0] in self.places:
            points.append(self.places[driver[0]][1:])
        for name, pin in self.model.loads.get(net, [])[:16]:
            if name in self.places:
                points.append(self.places[name][1:])
        return points

    def nearest(self, master, points):
        choices = self.free.get(master, [])
        if not choices or not points:
            return float("inf")
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        return min(abs(spare["x"] - x) + abs(spare["y"] - y) for spare in choices)

    def take(self, master, points):
        choices = self.free.get(master, [])
        if not choices:
            fail("no unused spare %s left" % master)
        if not points:
            points = [(0.0, 0.0)]
        # The spare with the least wire to all its pins, which lies on the way between them rather than at
        # their centre, where there may be no logic and no spare.
        def wire(spare):
            return sum(abs(spare["x"] - x) + abs(spare["y"] - y) for x, y in points)
        best = min(choices, key=wire)
        choices.remove(best)
        best["distance"] = round(min(abs(best["x"] - x) + abs(best["y"] - y) for x, y in points), 2)
        self.taken.append(best)
        return best


# REPAIR ON SPARES
# A patch net with many sinks, or with sinks far from its driver, gets spare buffers near groups of its sinks,
# so that a two-input spare never drives a long or wide net.
MAX_SINKS = 12
MAX_REACH = 40.0


def buffer_nets(edits, places, placement, frozen, record):
    parsed = []
    for line in edits:
        match = re.match(r"eco_pin \{(.*)\} (\w+) \{(.*)\}$", line)
        parsed.append([match.group(1), match.group(2), match.group(3)] if match else line)
    where = {spare["name"]: (spare["x"], spare["y"]) for spare in placement.taken}

    def position(instance):
        if instance in where:
            return where[instance]
        if instance in places:
            return places[instance][1:]
        return None

    sinks = {}
    drivers = {}
    for index, item in enumerate(parsed):
        if isinstance(item, str):
            continue
        instance, pin, net = item
        if pin in ("Y", "QN"):
            drivers[net] = instance
        elif pin not in ("CLK", "SE", "SI"):
            sinks.setdefault(net, []).append(index)
    added = []
    # The widest nets first, so that the spare buffers go where one two-input spare drives the most sinks.
    for net, indices in sorted(sinks.items(), key=lambda item: (-len(item[1]), item[0])):
        if net in drivers:
            source = position(drivers[net])
        else:
            driver = frozen.drivers.get(net)
            source = position(driver[0]) if driver else None
        if source is None:
            continue
        points = [(index, position(parsed[index][0])) for index in indices]
        points = [(index, point) for index, point in points if point is not None]
        far = [(index, point) for index, point in points
               if abs(point[0] - source[0]) + abs(point[1] - source[1]) > MAX_REACH]
        if net not in drivers:
            points = far
        elif len(points) <= MAX_SINKS and not far:
            continue
        if not points:
            continue
        # Groups of nearby sinks, taken west to east.
        points.sort(key=lambda item: (round(item[1][0] / 20), item[1][1]))
        for start in range(0, len(points), MAX_SINKS):
            group = points[start:start + MAX_SINKS]
            centre = [(sum(p[0] for _, p in group) + source[0]) / (len(group) + 1),
                      (sum(p[1] for _, p in group) + source[1]) / (len(group) + 1)]
            branch = "eco_b%d" % (len(added) + 1)
            wanted_points = [tuple(centre)] + [p for _, p in group]
            # A buffer helps only near its sinks: a group with no free buffer or inverter pair within reach of
            # its centre keeps its wire.
            master = "BUFx2_ASAP7_75t_L" if placement.free.get("BUFx2_ASAP7_75t_L") else "INVx2_ASAP7_75t_L"
            if master == "INVx2_ASAP7_75t_L" and len(placement.free.get(master, [])) < 2:
                continue
            if placement.nearest(master, wanted_points) > MAX_REACH:
                continue
            # Two inverters stand in for a buffer once the spare buffers are used up.
            if master == "BUFx2_ASAP7_75t_L":
                cells = [placement.take("BUFx2_ASAP7_75t_L", wanted_points)]
                pins = [("A", net), ("Y", branch)]
                added.append(["eco_pin {%s} A {%s}" % (cells[0]["name"], net),
                              "eco_pin {%s} Y {%s}" % (cells[0]["name"], branch)])
            else:
                cells = [placement.take("INVx2_ASAP7_75t_L", wanted_points) for _ in range(2)]
                added.append(["eco_pin {%s} A {%s}" % (cells[0]["name"], net),
                              "eco_pin {%s} Y {%s_n}" % (cells[0]["name"], branch),
                              "eco_pin {%s} A {%s_n}" % (cells[1]["name"], branch),
                              "eco_pin {%s} Y {%s}" % (cells[1]["name"], branch)])
            for index, _ in group:
                parsed[index][2] = branch
            for cell in cells:
                where[cell["name"]] = (cell["x"], cell["y"])
                record["spares"].append({"spare": cell["name"], "master": cell["master"], "kind": KIND_OF_MASTER[cell["master"]],
                                         "x": cell["x"], "y": cell["y"], "distance": cell["distance"], "repair": net})
    out = []
    for item in parsed:
        out.append(item if isinstance(item, str) else "eco_pin {%s} %s {%s}" % tuple(item))
    for pair in added:
        out += pair
    print("eco_map: %d spare buffers on long or wide patch nets" % len(added))
    return out


def odb_name(name):
    """Database names escape the brackets of a name that is not a plain bus bit."""
    return name


def tcl_word(name):
    return "{%s}" % name


def read_chains(path):
    chains = {}
    for line in open(path):
        words = line.split()
        if len(words) != 3:
            fail("unparsed line in %s: %s" % (path, line.strip()))
        chains.setdefault(int(words[0]), []).append(words[2].replace("\\", ""))
    return chains


def write_chains(chains, path):
    with open(path, "w") as out:
        for chain in sorted(chains):
            for index, name in enumerate(chains[chain]):
                out.write("%d %d %s\n" % (chain, index + 1, name.replace("[", "\\[").replace("]", "\\]")))


def emit(mapper, substitutions, args):
    os.makedirs(args.out, exist_ok=True)
    frozen = mapper.frozen
    substitutions = used_shared(substitutions)
    patch_path = os.path.join(args.out, "patch.v")
    mapped_path = os.path.join(args.out, "patch_mapped.v")
    names, inputs = write_patch(substitutions, patch_path)
    command = args.map_command.format(library=args.spare_liberty, input=patch_path, output=mapped_path,
                                      log=os.path.join(args.out, "patch_map.log"))
    if subprocess.call(command, shell=True) != 0 or not os.path.exists(mapped_path):
        fail("mapping the patch onto spare cells failed: " + command)
    mapped = netlists.Netlist(mapped_path)
    port_net = {name: net for net, name in names.items()}
    allowed = set(SPARE_KINDS.values())
    for instance in mapped.instances.values():
        if instance.cell not in allowed:
            fail("the mapped patch uses %s, which is no spare master" % instance.cell)

    places = read_places(args.places)
    placement = Placement(places, read_spares(args.spares), frozen)
    decompose_excess(mapped, placement)
    edits = ["# Generated by scripts/eco_map.py; the release 1.4 ECO's connections on spare cells."]
    record = {"substitutions": [], "spares": [], "flops": []}

    # NEW REGISTERS
    # Each takes the unused spare flop nearest to the cells that its state and D reach.
    state_net = {}
    flop_spare = {}
    for register in sorted(mapper.new_flops):
        placeholder = mapper.new_state_nets[register]
        points = []
        for s in substitutions:
            if placeholder in logic_sources(s["logic"]):
                for name, pin in s.get("moved_loads", []):
                    if name in places:
                        points.append(places[name][1:])
        own = [s for s in substitutions if s["target"] == ("new", register)][0]
        for net in logic_sources(own["logic"]):
            points += placement.net_points(net)
        spare = placement.take(FLOP_MASTER, points)
        flop_spare[register] = spare
        state_net[placeholder] = "eco_%s_qn" % spare["name"]
        own["spare"] = spare["name"]

    def frozen_net(net):
        if net in state_net:
            return state_net[net]
        return net

    # NETS OF THE PATCH
    out_net = {}
    for index, s in enumerate(substitutions):
        if s["target"][0] == "new":
            out_net[s["new_net"]] = "eco_d_%s" % s["spare"]
        else:
            out_net[s["new_net"]] = "eco_%d" % (index + 1)

    def resolve(net):
        net = mapped.resolve(net)
        if net in ("1'b0", "1'b1"):
            fail("the mapped patch ties a pin to a constant")
        if net in port_net:
            original = port_net[net]
            if original in out_net:
                return out_net[original]
            return frozen_net(original)
        return "eco_m%s" % net.strip("_")

    # Outputs that the mapping joined straight to an input need no new net.
    for port, alias in mapped.aliases.items():
        if port in port_net and port_net[port] in out_net:
            source = mapped.resolve(alias)
            if source in port_net and port_net[source] not in out_net:
                out_net[port_net[port]] = frozen_net(port_net[source])

    # SPARE CELLS
    drivers = {}
    for instance in mapped.instances.values():
        for pin, net in instance.pins.items():
            if pin == "Y":
                drivers[resolve(net)] = instance.name
    # Where each net of the patch ends up: the frozen loads of the points it reaches, through the patch's cells.
    loads_of = {}
    for instance in mapped.instances.values():
        for pin, net in instance.pins.items():
            if pin != "Y":
                loads_of.setdefault(resolve(net), []).append(instance)
    final_points = {}
    for s in substitutions:
        points = [places[name][1:] for name, pin in s.get("moved_loads", []) if name in places]
        if s["target"][0] == "new":
            spare = flop_spare[s["target"][1]]
            points.append((spare["x"], spare["y"]))
        final_points.setdefault(out_net[s["new_net"]], []).extend(points)
    for register, spare in flop_spare.items():
        final_points.setdefault("eco_%s_qn" % spare["name"], [])
    state_points = {"eco_%s_qn" % spare["name"]: (spare["x"], spare["y"]) for spare in flop_spare.values()}

    def reach(net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        points = list(final_points.get(net, []))
        for load in loads_of.get(net, []):
            points += reach(resolve(load.pins["Y"]), seen)
        return points

    located = {}
    pending = list(mapped.instances.values())
    rounds = 0
    while pending:
        rounds += 1
        if rounds > 1000:
            fail("the mapped patch has a loop")
        instance = pending.pop(0)
        sources = [resolve(net) for pin, net in instance.pins.items() if pin != "Y"]
        if any(net in drivers and drivers[net] not in located for net in sources):
            pending.append(instance)
            continue
        points = []
        for net in sources:
            if net in drivers:
                points.append(located[drivers[net]])
            elif net in state_points:
                points.append(state_points[net])
            else:
                points += placement.net_points(net)[:1]
        output = resolve(instance.pins["Y"])
        points += reach(output)
        if not points:
            fail("no place known for the patch cell %s" % instance.name)
        # Once the spare inverters are used up, a NAND2 or NOR2 with both inputs joined stands in for one.
        master = instance.cell
        pins = dict(instance.pins)
        if master == "INVx2_ASAP7_75t_L" and not placement.free.get(master):
            master = "NAND2x1_ASAP7_75t_L" if placement.free.get("NAND2x1_ASAP7_75t_L") else "NOR2x1_ASAP7_75t_L"
            pins = {"A": pins["A"], "B": pins["A"], "Y": pins["Y"]}
        spare = placement.take(master, points)
        located[instance.name] = (spare["x"], spare["y"])
        for pin, net in sorted(pins.items()):
            edits.append("eco_pin %s %s %s" % (tcl_word(spare["name"]), pin, tcl_word(resolve(net))))
        record["spares"].append({"spare": spare["name"], "master": master, "kind": KIND_OF_MASTER[master],
                                 "x": spare["x"], "y": spare["y"], "distance": spare["distance"]})

    # MOVED LOADS
    for s in substitutions:
        kind, handle = s["target"]
        net = out_net[s["new_net"]]
        if kind in ("net", "pin"):
            for name, pin in s["moved_loads"]:
                edits.append("eco_pin %s %s %s" % (tcl_word(name), pin, tcl_word(net)))
        record["substitutions"].append({"point": s["describe"], "cost": s["cost"], "net": net,
                                        "loads": len(s.get("moved_loads", []))})

    # SPARE FLOPS: DATA, CLOCK, SCAN
    chains = read_chains(args.chains) if args.chains else {}
    position = {}
    scan_input = {}
    for chain, members in chains.items():
        for index, name in enumerate(members):
            position[name] = (chain, index)
    for register, spare in sorted(flop_spare.items()):
        name = spare["name"]
        edits.append("eco_pin %s D %s" % (tcl_word(name), tcl_word("eco_d_" + name)))
        edits.append("eco_pin %s QN %s" % (tcl_word(name), tcl_word("eco_%s_qn" % name)))
        # The patched register's neighbours on its clock net in the patched netlist give the branch.
        clock = mapper.patched.netlist.instances[register].pins["CLK"]
        neighbours = [load for load, pin in mapper.patched.loads.get(clock, []) if pin == "CLK"
                      and load in frozen.netlist.instances and load in position]
        if not neighbours:
            fail("no frozen flop in a chain shares the clock of " + register)
        def distance(load):
            x, y = places[load][1:]
            return abs(x - spare["x"]) + abs(y - spare["y"])
        candidates = sorted(neighbours, key=distance)
        chosen = None
        for load in candidates:
            chain, index = position[load]
            if index + 1 < len(chains[chain]):
                chosen = load
                break
        if chosen is None:
            fail("no chain place for " + register)
        chain, index = position[chosen]
        following = chains[chain][index + 1]
        neighbour = frozen.netlist.instances[chosen]
        after = frozen.netlist.instances.get(following) or frozen.netlist.instances[chosen]
        leaf = neighbour.pins["CLK"]
        edits.append("eco_pin %s CLK %s" % (tcl_word(name), tcl_word(leaf)))
        edits.append("eco_pin %s SE %s" % (tcl_word(name), tcl_word(neighbour.pins["SE"])))
        link = scan_input.get(following, after.pins["SI"])
        edits.append("eco_pin %s SI %s" % (tcl_word(name), tcl_word(link)))
        edits.append("eco_pin %s SI %s" % (tcl_word(following), tcl_word("eco_%s_qn" % name)))
        scan_input[name] = link
        scan_input[following] = "eco_%s_qn" % name
        chains[chain].insert(index + 1, name)
        for other, (c, i) in list(position.items()):
            if c == chain and i > index:
                position[other] = (c, i + 1)
        position[name] = (chain, index + 1)
        record["flops"].append({"register": register, "spare": name, "x": spare["x"], "y": spare["y"],
                                "clock": leaf, "after": chosen, "chain": chain, "scan_enable": neighbour.pins["SE"]})
    if chains:
        write_chains(chains, os.path.join(args.out, "final.chains"))

    edits = buffer_nets(edits, places, placement, frozen, record)
    with open(os.path.join(args.out, "edits.tcl"), "w") as out:
        out.write("\n".join(edits) + "\n")
    counts = {}
    for spare in record["spares"]:
        counts[spare["kind"]] = counts.get(spare["kind"], 0) + 1
    counts["flop"] = len(record["flops"])
    record["counts"] = counts
    left = {}
    for master, free in placement.free.items():
        left[KIND_OF_MASTER.get(master, "flop")] = len(free)
    record["left"] = left
    with open(os.path.join(args.out, "record.json"), "w") as out:
        json.dump(record, out, indent=1)
    print("eco_map: spares taken %s, left %s" % (counts, left))
    print("eco_map: farthest spare %.1f um from its pins" % max([s["distance"] for s in record["spares"]] or [0]))


if __name__ == "__main__":
    main()
