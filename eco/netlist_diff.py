#!/usr/bin/env python3
"""usage: netlist_diff.py BASE.v PATCHED.v OUT.tcl REPORT.txt LIBERTY..."""

import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

SEGMENTS = 16
SEGMENT_BITS = 1024
WORD_BITS = SEGMENTS * SEGMENT_BITS
RARE = SEGMENT_BITS // 32
MASK = (1 << WORD_BITS) - 1


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                char = text[position]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            sequential = re.search(r"\b(ff|latch|memory|statetable)\s*\(", body) is not None
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_end = pin_start
                while pin_depth and pin_end < len(body):
                    if body[pin_end] == "{":
                        pin_depth += 1
                    elif body[pin_end] == "}":
                        pin_depth -= 1
                    pin_end += 1
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells.setdefault(name, {"sequential": sequential, "pins": pins})
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % re.escape(name), "v[%r]" % name, expression)
    expression = re.sub(r"(?<![\w'])1(?![\w'])", "MASK", expression)
    expression = re.sub(r"(?<![\w'\[])0(?![\w'\]])", "0", expression)
    return eval("lambda v: (%s) & MASK" % expression, {"MASK": MASK})


def netlist_json(verilog, liberty):
    folder = tempfile.mkdtemp()
    out = os.path.join(folder, "netlist.json")
    commands = [f"read_liberty -lib -overwrite {path}" for path in liberty]
    commands += [f"read_verilog {verilog}", f"write_json {out}"]
    script = os.path.join(folder, "convert.ys")
    with open(script, "w") as handle:
        handle.write("\n".join(commands) + "\n")
    subprocess.run(["yosys", "-q", "-s", script], check=True)
    with open(out) as handle:
        data = json.load(handle)
    for name, module in data["modules"].items():
        if module.get("cells") and not module.get("attributes", {}).get("blackbox"):
            return name, module
    raise SystemExit("no top module in " + verilog)


def uniform(key, bits):
    digest = b""
    counter = 0
    while len(digest) * 8 < bits:
        digest += hashlib.sha256(f"{key}/{counter}".encode()).digest()
        counter += 1
    return int.from_bytes(digest[: bits // 8], "little")


# Each word is made of segments in which every source has its own chance of
# a 1, so that a wide decode is exercised in some segment.
def random_word(key):
    word = 0
    for segment in range(SEGMENTS):
        bias = 0 if segment == 0 else uniform(f"{key}/bias/{segment}", 8) % 7
        depth = (0, 1, 1, 2, 2, 3, 3)[bias]
        part = uniform(f"{key}/{segment}/0", SEGMENT_BITS)
        for level in range(depth):
            other = uniform(f"{key}/{segment}/{level + 1}", SEGMENT_BITS)
            part = part & other if bias % 2 else part | other
        word |= part << (segment * SEGMENT_BITS)
    return word


def rare(word):
    for segment in range(SEGMENTS):
        part = (word >> (segment * SEGMENT_BITS)) & ((1 << SEGMENT_BITS) - 1)
        ones = bin(part).count("1")
        if RARE <= ones <= SEGMENT_BITS - RARE:
            return False
    return True


class Netlist:
    def __init__(self, module, library):
        self.names = {}
        for name, entry in module["netnames"].items():
            hidden = entry.get("hide_name", 0)
            for index, bit in enumerate(entry["bits"]):
                if isinstance(bit, int):
                    label = name if len(entry["bits"]) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
                    current = self.names.get(bit)
                    if current is None or (current[1] and not hidden):
                        self.names[bit] = (label, hidden)
        self.ports = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                key = name if len(port["bits"]) == 1 else f"{name}[{index + port.get('offset', 0)}]"
                self.ports[key] = (port["direction"], bit)
        self.cells = module["cells"]
        self.library = library
        self.driver = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin)

    def direction(self, cell, pin):
        entry = self.library.get(cell["type"])
        if entry and pin in entry["pins"]:
            return entry["pins"][pin][0]
        return cell.get("port_directions", {}).get(pin, "input")

    def combinational(self, cell):
        entry = self.library.get(cell["type"])
        if entry is None or entry["sequential"]:
            return False
        outputs = [pin for pin, (direction, _) in entry["pins"].items() if direction == "output"]
        return all(entry["pins"][pin][1] is not None for pin in outputs)

    def simulate(self):
        words = {}
        self.source_key = {}
        for key, (direction, bit) in self.ports.items():
            if direction == "input" and isinstance(bit, int):
                words[bit] = random_word("port/" + key)
                self.source_key[bit] = "port/" + key
        pending = {}
        for name, cell in self.cells.items():
            if self.combinational(cell):
                continue
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            words[bit] = random_word(f"cell/{name}/{pin}/{index}")
                            self.source_key[bit] = f"cell/{name}/{pin}/{index}"
        order = []
        state = {}

        def visit(root):
            stack = [(root, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = 1
                stack.append((name, True))
                for pin, bits in self.cells[name]["connections"].items():
                    if self.direction(self.cells[name], pin) != "input":
                        continue
                    for bit in bits:
                        if isinstance(bit, int) and bit not in words:
                            source = self.driver.get(bit)
                            if source and not state.get(source[0]):
                                stack.append((source[0], False))

        for name, cell in self.cells.items():
            if self.combinational(cell):
                visit(name)
        for name in order:
            cell = self.cells[name]
            entry = self.library[cell["type"]]
            values = {}
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) == "input":
                    values[pin] = self.word(words, bits[0])
            for pin, (direction, function) in entry["pins"].items():
                if direction == "output" and pin in cell["connections"]:
                    bit = cell["connections"][pin][0]
                    if isinstance(bit, int):
                        words[bit] = entry.setdefault("compiled", {}).setdefault(
                            pin, compile_function(function, [p for p, d in entry["pins"].items() if d[0] == "input"]))(values)
        self.words = words

    def support(self, bit, limit):
        found = set()
        seen = set()
        stack = [bit]
        while stack:
            net = stack.pop()
            if not isinstance(net, int) or net in seen:
                continue
            seen.add(net)
            if net in self.source_key:
                found.add(self.source_key[net])
                if len(found) > limit:
                    return None
                continue
            source = self.driver.get(net)
            if source is None:
                return None
            cell = self.cells[source[0]]
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) == "input":
                    stack.append(bits[0])
        return found

    def evaluate(self, bit, inputs, mask, cache):
        if bit == "0":
            return 0
        if bit == "1":
            return mask
        if not isinstance(bit, int):
            return 0
        if bit in self.source_key:
            return inputs[self.source_key[bit]]
        if bit in cache:
            return cache[bit]
        name, out_pin = self.driver[bit]
        cell = self.cells[name]
        entry = self.library[cell["type"]]
        values = {}
        for pin, bits in cell["connections"].items():
            if self.direction(cell, pin) == "input":
                values[pin] = self.evaluate(bits[0], inputs, mask, cache)
        function = entry.setdefault("compiled", {}).setdefault(
            out_pin, compile_function(entry["pins"][out_pin][1], [p for p, d in entry["pins"].items() if d[0] == "input"]))
        cache[bit] = function(values) & mask
        return cache[bit]

    def word(self, words, bit):
        if bit == "0":
            return 0
        if bit == "1":
            return MASK
        if bit in ("x", "z"):
            return 0
        if bit not in words:
            raise SystemExit(f"net {self.names.get(bit, (bit,))[0]} has no driver")
        return words[bit]

    def end_points(self):
        points = {}
        for name, cell in self.cells.items():
            if self.combinational(cell):
                continue
            for pin, bits in cell["connections"].items():
                if self.direction(cell, pin) == "input":
                    for index, bit in enumerate(bits):
                        points[(name, pin if len(bits) == 1 else f"{pin}[{index}]")] = bit
        for key, (direction, bit) in self.ports.items():
            if direction == "output":
                points[("port", key)] = bit
        return points


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    base_path, patched_path, out_path, report_path = sys.argv[1:5]
    liberty = sys.argv[5:]
    library = read_liberty(liberty)
    _, base_module = netlist_json(base_path, liberty)
    _, patched_module = netlist_json(patched_path, liberty)
    base = Netlist(base_module, library)
    patched = Netlist(patched_module, library)
    base.simulate()
    patched.simulate()

    # base nets by their words, driven nets first
    by_word = {}
    for bit, word in base.words.items():
        by_word.setdefault(word, []).append(bit)
    constant = {0: "0", MASK: "1"}

    # A net that is rarely 1 or rarely 0 (an address decode, say) can share
    # its word with an unrelated net, so it is matched only where the base
    # builds it from the same gate on matching inputs.
    # a rare net with at most 20 inputs in both cones is proved by trying
    # every input value
    proofs = {}

    def proved_equal(patched_bit, base_bit):
        key = (patched_bit, base_bit)
        if key not in proofs:
            proofs[key] = False
            patched_support = patched.support(patched_bit, 20)
            base_support = base.support(base_bit, 20) if patched_support is not None else None
            if base_support is not None and len(patched_support | base_support) <= 20:
                names = sorted(patched_support | base_support)
                size = 1 << len(names)
                mask = (1 << size) - 1
                inputs = {}
                for index, name in enumerate(names):
                    period = 1 << index
                    block = ((1 << period) - 1) << period
                    pattern = 0
                    for start in range(0, size, 2 * period):
                        pattern |= block << start
                    inputs[name] = pattern & mask
                proofs[key] = (patched.evaluate(patched_bit, inputs, mask, {})
                               == base.evaluate(base_bit, inputs, mask, {}))
        return proofs[key]

    def same_structure(patched_bit, base_bit, depth=0):
        if patched.word(patched.words, patched_bit) != base.word(base.words, base_bit):
            return False
        if not isinstance(patched_bit, int) or not rare(patched.words[patched_bit]):
            return True
        if isinstance(base_bit, int) and proved_equal(patched_bit, base_bit):
            return True
        patched_source = patched.driver.get(patched_bit)
        base_source = base.driver.get(base_bit)
        if depth > 12 or patched_source is None or base_source is None:
            return False
        patched_cell = patched.cells[patched_source[0]]
        base_cell = base.cells[base_source[0]]
        if patched_cell["type"] != base_cell["type"] or patched_source[1] != base_source[1]:
            return False
        for pin, bits in patched_cell["connections"].items():
            if patched.direction(patched_cell, pin) != "input":
                continue
            base_bits = base_cell["connections"].get(pin)
            if base_bits is None or not same_structure(bits[0], base_bits[0], depth + 1):
                return False
        return True

    # the same gates on the same sources, gate for gate
    identities = {}

    def identical(patched_bit, base_bit, depth=0):
        if not isinstance(patched_bit, int) or not isinstance(base_bit, int):
            return patched_bit == base_bit
        key = (patched_bit, base_bit)
        if key in identities:
            return identities[key]
        identities[key] = False
        if patched_bit in patched.source_key or base_bit in base.source_key:
            result = patched.source_key.get(patched_bit) == base.source_key.get(base_bit)
        else:
            patched_source = patched.driver.get(patched_bit)
            base_source = base.driver.get(base_bit)
            result = False
            if depth < 40 and patched_source and base_source:
                patched_cell = patched.cells[patched_source[0]]
                base_cell = base.cells[base_source[0]]
                if patched_cell["type"] == base_cell["type"] and patched_source[1] == base_source[1]:
                    result = True
                    for pin, bits in patched_cell["connections"].items():
                        if patched.direction(patched_cell, pin) != "input":
                            continue
                        base_bits = base_cell["connections"].get(pin)
                        if base_bits is None or not identical(bits[0], base_bits[0], depth + 1):
                            result = False
                            break
        identities[key] = result
        return result

    base_points = base.end_points()
    patched_points = patched.end_points()
    changed = []
    unproven = []
    for key, bit in sorted(patched_points.items()):
        word = patched.word(patched.words, bit)
        if key in base_points:
            if base.word(base.words, base_points[key]) != word:
                changed.append(key)
            elif isinstance(bit, int) and not same_structure(bit, base_points[key]):
                unproven.append(key)
        elif key[0] in base.cells or key[0] == "port":
            changed.append(key)
        else:
            changed.append(key)

    # base loads of each net
    fanout = {}
    for name, cell in base.cells.items():
        for pin, bits in cell["connections"].items():
            if base.direction(cell, pin) == "input":
                for bit in bits:
                    fanout[bit] = fanout.get(bit, 0) + 1
    for key, (direction, bit) in base.ports.items():
        if direction == "output":
            fanout[bit] = fanout.get(bit, 0) + 1

    loads = {}
    for name, cell in base.cells.items():
        for pin, bits in cell["connections"].items():
            if base.direction(cell, pin) == "input" and len(bits) == 1 and isinstance(bits[0], int):
                loads.setdefault(bits[0], []).append((name, pin))

    proven_pairs = set()
    refuted_pairs = set()
    wanted_pairs = set()

    def build(changed, strict):
        new_cells = {}
        new_nets = {}
        connections = []
        mode = {"strict": False}


        def base_reference(bit):
            candidates = by_word.get(patched.words[bit], [])
            if mode["strict"]:
                proven = [candidate for candidate in candidates
                          if identical(bit, candidate) or (bit, candidate) in proven_pairs]
                if not proven:
                    # likely partners first: the same gate with inputs of the same words
                    def likeness(candidate):
                        patched_source = patched.driver.get(bit)
                        base_source = base.driver.get(candidate)
                        if patched_source is None or base_source is None:
                            return 0
                        patched_cell = patched.cells[patched_source[0]]
                        base_cell = base.cells[base_source[0]]
                        score = 4 if patched_cell["type"] == base_cell["type"] else 0
                        for pin, bits in patched_cell["connections"].items():
                            base_bits = base_cell["connections"].get(pin)
                            if (patched.direction(patched_cell, pin) == "input" and base_bits
                                    and patched.word(patched.words, bits[0]) == base.word(base.words, base_bits[0])):
                                score += 1
                        return score
                    ranked = sorted(candidates, key=likeness, reverse=True)
                    wanted_pairs.update((bit, candidate) for candidate in ranked[:16])
                candidates = proven
            elif rare(patched.words[bit]):
                candidates = [candidate for candidate in candidates if same_structure(bit, candidate)]
            # The flow may have taken a synthesis buffer out or renamed a
            # driver, so each candidate also gives its net's name and some
            # of its loads.
            references = []
            for candidate in candidates:
                source = base.driver.get(candidate)
                if source:
                    references.append(("pin", source[0], source[1]))
                else:
                    for key, (direction, port_bit) in base.ports.items():
                        if port_bit == candidate and direction == "input":
                            references.append(("port", key, ""))
            for candidate in candidates[:4]:
                if candidate in base.names:
                    references.append(("net", base.names[candidate][0], ""))
                for load in loads.get(candidate, [])[:3]:
                    references.append(("load", load[0], load[1]))
            return references

        def resolve(bit):
            if not isinstance(bit, int):
                return ("const", bit)
            word = patched.words[bit]
            if word in constant and word not in by_word:
                return ("const", constant[word])
            references = base_reference(bit)
            if references:
                return ("base", references)
            if bit in new_nets:
                return ("new", new_nets[bit])
            source = patched.driver.get(bit)
            if source is None:
                raise SystemExit(f"patched net {patched.names.get(bit, (bit,))[0]} has no driver")
            name, pin = source
            cell = patched.cells[name]
            net = f"eco_net_{len(new_nets)}"
            new_nets[bit] = net
            if name not in new_cells:
                new_cells[name] = cell
                for other_pin, bits in cell["connections"].items():
                    if patched.direction(cell, other_pin) == "input":
                        connections.append((name, other_pin, resolve(bits[0])))
            return ("new", net)

        # A changed cone that repeats the base cone gate for gate, with only
        # some inputs moved, keeps the base gates and moves those inputs, so that
        # no base gate is left without a load.
        def reuse(patched_bit, base_bit, moves):
            if isinstance(patched_bit, int) and same_structure(patched_bit, base_bit):
                return True
            if not isinstance(base_bit, int) or fanout.get(base_bit, 0) != 1:
                return False
            patched_source = patched.driver.get(patched_bit)
            base_source = base.driver.get(base_bit)
            if patched_source is None or base_source is None:
                return False
            patched_cell = patched.cells[patched_source[0]]
            base_cell = base.cells[base_source[0]]
            if (patched_cell["type"] != base_cell["type"] or patched_source[1] != base_source[1]
                    or not patched.combinational(patched_cell)):
                return False
            trial = []
            for pin, bits in patched_cell["connections"].items():
                if patched.direction(patched_cell, pin) != "input":
                    continue
                base_bits = base_cell["connections"].get(pin)
                if base_bits is None:
                    return False
                if same_structure(bits[0], base_bits[0]):
                    continue
                if isinstance(bits[0], int) and reuse(bits[0], base_bits[0], trial):
                    continue
                trial.append((base_source[0], pin, bits[0]))
            moves.extend(trial)
            return True

        rewires = []
        for key in changed:
            instance, pin = key
            bit = patched_points[key]
            moves = []
            mode["strict"] = key in strict
            if (not mode["strict"] and instance in base.cells and key in base_points and isinstance(bit, int)
                    and reuse(bit, base_points[key], moves)):
                for cell_name, cell_pin, patched_bit in moves:
                    rewires.append((cell_name, cell_pin, resolve(patched_bit)))
                continue
            target = resolve(bit)
            if instance in base.cells or instance == "port":
                rewires.append((instance, pin, target))
        for name, cell in list(new_cells.items()):
            for pin, bits in cell["connections"].items():
                if patched.direction(cell, pin) == "output" and isinstance(bits[0], int) and bits[0] not in new_nets:
                    new_nets[bits[0]] = f"eco_net_{len(new_nets)}"
        return new_cells, new_nets, connections, rewires

    # proof
    # The base netlist with the edit applied is compared with the patched
    # netlist at every end point by ABC, registers cut. An end point that ABC
    # cannot prove equal is taken as changed and its cone is built again from
    # gates that match the base gate for gate, since a word can miss a rare
    # condition (a register address, say) inside a common net.
    def prove(new_cells, new_nets, connections, rewires, pairs, folder):
        names = {}

        def source_name(key):
            if key not in names:
                names[key] = f"s{len(names)}"
            return names[key]

        lines = [".model miter"]
        body = []
        inputs = set()

        def net(side, bit):
            if bit == "0" or bit in ("x", "z"):
                return "const0"
            if bit == "1":
                return "const1"
            if side == "p" and bit in patched.source_key:
                name = source_name(patched.source_key[bit])
                inputs.add(name)
                return name
            if side == "b" and isinstance(bit, int) and bit in base.source_key:
                name = source_name(base.source_key[bit])
                inputs.add(name)
                return name
            return f"{side}{bit}"

        def cover(function, input_pins, out, in_names):
            size = len(input_pins)
            rows = []
            for value in range(1 << size):
                values = {pin: (MASK if value >> index & 1 else 0) for index, pin in enumerate(input_pins)}
                if function(values) & 1:
                    rows.append("".join("1" if value >> index & 1 else "0" for index in range(size)) + " 1")
            body.append(".names " + " ".join(in_names + [out]))
            body.extend(rows)

        def emit(netlist, side, cells, net_of):
            for name, cell in cells:
                if not netlist.combinational(cell):
                    continue
                entry = netlist.library[cell["type"]]
                input_pins = [pin for pin in cell["connections"] if netlist.direction(cell, pin) == "input"]
                for pin, (direction, function) in entry["pins"].items():
                    if direction != "output" or pin not in cell["connections"]:
                        continue
                    compiled = entry.setdefault("compiled", {}).setdefault(
                        pin, compile_function(function, [p for p, d in entry["pins"].items() if d[0] == "input"]))
                    cover(compiled, input_pins, net_of(cell["connections"][pin][0], name, pin, True),
                          [net_of(cell["connections"][p][0], name, p, False) for p in input_pins])

        emit(patched, "p", patched.cells.items(), lambda bit, name, pin, out: net("p", bit))

        # the edited base: moved pins and new cells' inputs
        moved = {(instance, pin): target for instance, pin, target in rewires}

        def target_net(target):
            kind = target[0]
            if kind == "const":
                return "const1" if target[1] == "1" else "const0"
            if kind == "new":
                return "e_" + target[1]
            reference = target[1][0]
            if reference[0] == "port":
                return net("b", base.ports[reference[1]][1])
            return net("b", base.cells[reference[1]]["connections"][reference[2]][0])

        def base_net(bit, name, pin, out):
            if not out and (name, pin) in moved:
                return target_net(moved[(name, pin)])
            return net("b", bit)

        emit(base, "b", base.cells.items(), base_net)
        inputs_of = {}
        for name, pin, target in connections:
            inputs_of[(name, pin)] = target_net(target)
        for name, cell in new_cells.items():
            for pin, bits in cell["connections"].items():
                if patched.direction(cell, pin) == "output" and not patched.combinational(cell):
                    inputs.add(source_name(patched.source_key[bits[0]]))
        new_list = [(name, cell) for name, cell in new_cells.items()]

        def new_net(bit, name, pin, out):
            if out:
                return "e_" + new_nets[bit]
            return inputs_of[(name, pin)]

        emit(patched, "e", new_list, new_net)
        # new registers' outputs are the shared sources of their names
        for name, cell in new_cells.items():
            if patched.combinational(cell):
                continue
            for pin, bits in cell["connections"].items():
                if patched.direction(cell, pin) == "output":
                    body.append(f".names {source_name(patched.source_key[bits[0]])} e_{new_nets[bits[0]]}")
                    body.append("1 1")

        outputs = []
        keys = []
        for key, bit in sorted(patched_points.items()):
            instance, pin = key
            if (instance, pin) in moved:
                edited = target_net(moved[(instance, pin)])
            elif instance in new_cells:
                edited = inputs_of.get((instance, pin.split("[")[0]))
            elif key in base_points:
                edited = net("b", base_points[key])
            else:
                edited = None
            if edited is None:
                raise SystemExit(f"end point {instance}/{pin} has no counterpart in the edited base")
            out = f"o{len(outputs)}"
            body.append(f".names {net('p', bit)} {edited} {out}")
            body.append("10 1")
            body.append("01 1")
            outputs.append(out)
            keys.append(key)
        for patched_bit, base_bit in pairs:
            out = f"o{len(outputs)}"
            body.append(f".names {net('p', patched_bit)} {net('b', base_bit)} {out}")
            body.append("10 1")
            body.append("01 1")
            outputs.append(out)
            keys.append(("pair", patched_bit, base_bit))
        body.append(".names const0")
        body.append(".names const1")
        body.append("1")
        lines.append(".inputs " + " ".join(sorted(inputs)))
        lines.append(".outputs " + " ".join(outputs))
        lines.extend(body)
        lines.append(".end")
        with open(os.path.join(folder, "outputs.txt"), "w") as handle:
            handle.write("".join(f"{out} {key[0]}/{key[1]}\n" for out, key in zip(outputs, keys)))
        miter = os.path.join(folder, "miter.blif")
        result = os.path.join(folder, "proved.blif")
        with open(miter, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        run = subprocess.run(["yosys-abc", "-c", f"read {miter}; strash; fraig; write_blif {result}"],
                             capture_output=True, text=True)
        if run.returncode != 0 or not os.path.exists(result):
            raise SystemExit("ABC did not finish the proof:\n" + run.stdout + run.stderr)
        # outputs that are not the constant 0 are not proved
        proved = set()
        text = open(result).read().split(".names ")
        for block in text[1:]:
            rows = [row for row in block.strip().split("\n") if not row.startswith(".")]
            header = rows[0].split()
            if len(header) == 1 and header[0] in outputs and all(row.strip() in ("", "0") for row in rows[1:]):
                proved.add(header[0])
        failed = [keys[index] for index, out in enumerate(outputs) if out not in proved and keys[index][0] != "pair"]
        equal = {keys[index][1:] for index, out in enumerate(outputs) if out in proved and keys[index][0] == "pair"}
        return failed, equal

    # new registers: inputs resolved above, outputs named for their loads
    def net_text(target):
        kind = target[0]
        if kind == "const":
            return f"const {target[1]}"
        if kind == "new":
            return f"new {target[1]}"
        return "base {" + " ".join("{%s %s %s}" % (k, "{" + a + "}", b) for k, a, b in target[1][:24]) + "}"

    # An end point that fails the proof is built again from base nets that
    # are the same gates on the same sources, or that ABC has proved equal;
    # each round proves the word matches that the last one wanted.
    strict = set()
    folder = tempfile.mkdtemp()
    for attempt in range(6):
        wanted_pairs.clear()
        new_cells, new_nets, connections, rewires = build(changed, strict)
        pairs = sorted(wanted_pairs - proven_pairs - refuted_pairs)
        unequal, equal = prove(new_cells, new_nets, connections, rewires, pairs, folder)
        proven_pairs.update(equal)
        refuted_pairs.update(set(pairs) - equal)
        print(f"proof {attempt + 1}: {len(unequal)} end points not proved equal, {len(equal)} of {len(pairs)} net pairs proved "
              + " ".join(f"{instance}/{pin}" for instance, pin in unequal[:10]))
        if not unequal and not equal:
            break
        if attempt == 5:
            raise SystemExit("end points still unequal after the edit: "
                             + " ".join(f"{instance}/{pin}" for instance, pin in unequal[:20]))
        changed = sorted(set(changed) | set(unequal))
        strict |= set(unequal)

    lines = ["# generated by eco/netlist_diff.py from", f"#   {base_path}", f"#   {patched_path}",
             "# every line is read by the ECO script; do not edit", ""]
    lines.append("set eco_cells {")
    for name, cell in sorted(new_cells.items()):
        outputs = []
        for pin, bits in cell["connections"].items():
            if patched.direction(cell, pin) == "output" and isinstance(bits[0], int):
                outputs.append(f"{pin} {new_nets[bits[0]]}")
        lines.append("    {{%s} %s {%s}}" % (name, cell["type"], " ".join(outputs)))
    lines.append("}")
    lines.append("set eco_inputs {")
    for name, pin, target in connections:
        lines.append("    {{%s} %s %s}" % (name, pin, net_text(target)))
    lines.append("}")
    lines.append("set eco_rewires {")
    for instance, pin, target in rewires:
        lines.append("    {{%s} {%s} %s}" % (instance, pin, net_text(target)))
    lines.append("}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # base cells whose every load moves to a new net
    moved = {}
    for instance, pin, _ in rewires:
        if instance == "port":
            continue
        bit = base.cells[instance]["connections"][pin.split("[")[0]][0]
        moved[bit] = moved.get(bit, 0) + 1
    unloaded = sorted(base.driver[bit][0] for bit, count in moved.items()
                      if isinstance(bit, int) and count == fanout.get(bit) and bit in base.driver)

    sequential = sum(1 for cell in new_cells.values() if not patched.combinational(cell))
    report = [
        f"base cells {len(base.cells)}, patched cells {len(patched.cells)}",
        f"changed end points {len(changed)}",
        f"new cells {len(new_cells)} ({sequential} sequential), new nets {len(new_nets)}",
        f"pins moved {len(rewires)}",
        f"rare end points matched by word alone {len(unproven)}",
        f"base cells left without a load {len(unloaded)}",
        "",
        "changed end points:",
    ]
    report += [f"  {instance}/{pin}" for instance, pin in changed]
    report += ["", "rare end points matched by word alone:"]
    report += [f"  {instance}/{pin}" for instance, pin in unproven]
    report += ["", "base cells left without a load:"]
    report += [f"  {name} {base.cells[name]['type']}" for name in unloaded]
    report += ["", "new cells:"]
    report += [f"  {name} {cell['type']}" for name, cell in sorted(new_cells.items())]
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report[:6]))


if __name__ == "__main__":
    main()
