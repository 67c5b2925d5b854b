#!/usr/bin/env python3
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

EDGES = ("west", "east south", "east north")
ORDER_LINES_SHOWN = 8


class ParseError(Exception):
    pass


# LEF READER
def tokens_of(path):
    tokens = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        tokens += [(word, number) for word in line.replace(";", " ; ").split()]
    return tokens


class Lef:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens_of(path)
        self.position = 0
        self.units = None
        self.macro = None
        self.size = None
        self.origin = None
        self.pins = {}
        self.parse()

    def fail(self, message):
        if self.position >= len(self.tokens):
            raise ParseError(f"{self.path}: end of file: {message}")
        raise ParseError(f"{self.path}: line {self.tokens[max(self.position - 1, 0)][1]}: {message}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("the file ends early")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";" and not words:
                self.fail("an empty statement")
            if word == ";":
                return words
            words.append(word)

    def expect_end(self, name):
        words = [self.next(), self.next()]
        if words != ["END", name]:
            self.fail(f"END {name} expected, {' '.join(words)} found")

    def dbu(self, word):
        if self.units is None:
            self.fail("a coordinate comes before UNITS DATABASE MICRONS")
        try:
            value = Decimal(word) * self.units
        except InvalidOperation:
            self.fail(f"{word} is not a number")
        if value != value.to_integral_value():
            self.fail(f"{word} is off the {self.units} units per micron grid")
        return int(value)

    def points(self, words, count=None):
        values = [self.dbu(word) for word in words]
        if len(values) % 2 or (count is not None and len(values) != 2 * count) or not values:
            self.fail(f"odd coordinates: {' '.join(words)}")
        return tuple(zip(values[0::2], values[1::2]))

    def parse(self):
        while self.peek() is not None:
            word = self.next()
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                self.statement()
            elif word == "UNITS":
                self.parse_units()
            elif word == "MACRO":
                if self.macro is not None:
                    self.fail("a second MACRO")
                self.parse_macro(self.next())
            elif word == "END" and self.peek() == "LIBRARY":
                self.next()
                if self.peek() is not None:
                    self.fail("text after END LIBRARY")
                break
            else:
                self.fail(f"{word} is not read")
        else:
            self.fail("END LIBRARY missing")
        if self.macro is None:
            self.fail("no MACRO")
        if self.size is None:
            self.fail(f"MACRO {self.macro} has no SIZE")
        if not self.pins:
            self.fail(f"MACRO {self.macro} has no pins")

    def parse_units(self):
        while self.peek() != "END":
            words = self.statement()
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                if not words[2].isdigit() or int(words[2]) == 0:
                    self.fail(f"DATABASE MICRONS {words[2]}")
                self.units = Decimal(words[2])
        self.expect_end("UNITS")
        if self.units is None:
            self.fail("UNITS has no DATABASE MICRONS")

    def parse_macro(self, name):
        self.macro = name
        self.origin = (0, 0)
        while True:
            word = self.peek()
            if word == "END":
                self.expect_end(name)
                return
            if word == "PIN":
                self.next()
                self.parse_pin(self.next())
            elif word == "OBS":
                self.next()
                while self.peek() != "END":
                    self.statement()
                self.next()
            else:
                words = self.statement()
                if words[0] == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        self.fail(f"SIZE reads {' '.join(words[1:])}")
                    self.size = (self.dbu(words[1]), self.dbu(words[3]))
                elif words[0] == "ORIGIN":
                    self.origin = self.points(words[1:], 1)[0]

    def parse_pin(self, name):
        if name in self.pins:
            self.fail(f"pin {name} appears twice")
        pin = {"direction": None, "use": None, "ports": []}
        while True:
            word = self.peek()
            if word == "END":
                self.expect_end(name)
                break
            if word == "PORT":
                self.next()
                pin["ports"].append(self.parse_port(name))
                continue
            words = self.statement()
            if words[0] == "DIRECTION":
                pin["direction"] = " ".join(words[1:])
            elif words[0] == "USE":
                pin["use"] = " ".join(words[1:])
        if not pin["ports"]:
            self.fail(f"pin {name} has no PORT")
        pin["ports"] = tuple(sorted(pin["ports"]))
        self.pins[name] = pin

    # Each shape is (layer, kind, mask, points); a port is their sorted tuple.
    def parse_port(self, name):
        shapes = []
        layer = None
        while self.peek() != "END":
            words = self.statement()
            kind = words[0]
            mask = None
            if len(words) > 2 and words[1] == "MASK":
                mask = words[2]
                words = [kind] + words[3:]
            if kind == "LAYER":
                layer = words[1]
            elif kind == "CLASS":
                continue
            elif kind in ("RECT", "POLYGON", "PATH"):
                if layer is None:
                    self.fail(f"pin {name}: {kind} before any LAYER")
                if kind == "RECT":
                    (x0, y0), (x1, y1) = self.points(words[1:], 2)
                    points = ((min(x0, x1), min(y0, y1)), (max(x0, x1), max(y0, y1)))
                else:
                    points = self.points(words[1:])
                shapes.append((layer, kind, mask or "", points))
            elif kind == "VIA":
                shapes.append(("", f"VIA {words[-1]}", mask or "", self.points(words[1:3], 1)))
            else:
                self.fail(f"pin {name}: {kind} in a PORT is not read")
        self.next()
        if not shapes:
            self.fail(f"pin {name} has a PORT without shapes")
        return tuple(sorted(shapes))


# PIN ORDER READER
def read_order(path):
    order = {}
    edge = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if line in EDGES:
            if line in order:
                raise ParseError(f"{path}: line {number}: edge {line} appears twice")
            edge = line
            order[edge] = []
            continue
        if edge is None:
            raise ParseError(f"{path}: line {number}: {line} comes before any edge")
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
        if bus:
            name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            order[edge] += [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        elif re.fullmatch(r"\w+(\[\d+\])?", line):
            order[edge].append(line)
        else:
            raise ParseError(f"{path}: line {number}: {line} is neither an edge nor a pin")
    if not any(order.values()):
        raise ParseError(f"{path}: no pins")
    return order


def order_problems(lef, order, path):
    listed = Counter(pin for pins in order.values() for pin in pins)
    signals = {name for name, pin in lef.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    problems = [f"{path}: {pin} is listed {count} times" for pin, count in sorted(listed.items()) if count > 1]
    problems += [f"{path}: {pin} is not a pin of {lef.path}" for pin in sorted(set(listed) - signals)]
    problems += [f"{path}: pin {pin} of {lef.path} is not listed" for pin in sorted(signals - set(listed))]
    return problems


# COMPARISON
def microns(value, units):
    return format((Decimal(value) / units).normalize(), "f")


def shape_text(shape, units):
    layer, kind, mask, points = shape
    coordinates = " ".join(f"{microns(x, units)} {microns(y, units)}" for x, y in points)
    mask = f"MASK {mask} " if mask else ""
    return f"{kind} {mask}{coordinates} on {layer}" if layer else f"{kind} {mask}{coordinates}"


def shapes_of(pin):
    return [shape for port in pin["ports"] for shape in port]


def offset(reference, candidate):
    if len(reference) != len(candidate):
        return None
    moves = set()
    for old, new in zip(reference, candidate):
        if old[:3] != new[:3] or len(old[3]) != len(new[3]):
            return None
        moves |= {(x1 - x0, y1 - y0) for (x0, y0), (x1, y1) in zip(old[3], new[3])}
    return moves.pop() if len(moves) == 1 else None


def compare_pin(name, old, new, units):
    problems = []
    for key in ("direction", "use"):
        if old[key] != new[key]:
            problems.append(f"pin {name}: {key} {new[key]}, reference {old[key]}")
    if old["ports"] == new["ports"]:
        return problems
    old_shapes = shapes_of(old)
    new_shapes = shapes_of(new)
    old_layers = sorted({shape[0] for shape in old_shapes})
    new_layers = sorted({shape[0] for shape in new_shapes})
    move = offset(old_shapes, new_shapes)
    if old_layers != new_layers:
        problems.append(f"pin {name}: on {' '.join(new_layers)}, reference {' '.join(old_layers)}")
    elif move is not None and len(old["ports"]) == len(new["ports"]):
        problems.append(f"pin {name}: moved by ({microns(move[0], units)}, {microns(move[1], units)}) um")
    else:
        gone = Counter(old_shapes) - Counter(new_shapes)
        come = Counter(new_shapes) - Counter(old_shapes)
        detail = "; ".join([f"{shape_text(shape, units)} lost" for shape in sorted(gone)][:2]
                           + [f"{shape_text(shape, units)} new" for shape in sorted(come)][:2])
        problems.append(f"pin {name}: reshaped ({len(old['ports'])} to {len(new['ports'])} ports; {detail})")
    return problems


def compare_lef(reference, candidate):
    problems = []
    units = reference.units
    if reference.units != candidate.units:
        problems.append(f"macro: {candidate.units} units per micron, reference {reference.units}")
        return problems
    if reference.macro != candidate.macro:
        problems.append(f"macro: named {candidate.macro}, reference {reference.macro}")
    for key in ("size", "origin"):
        old = getattr(reference, key)
        new = getattr(candidate, key)
        if old != new:
            joint = " BY " if key == "size" else " "
            problems.append(f"macro: {key.upper()} {joint.join(microns(value, units) for value in new)}, "
                            f"reference {joint.join(microns(value, units) for value in old)}")

    # Renames
    # A pin that is gone and one that is new with the same direction, use and
    # shapes are one pin renamed.
    def signature(pin):
        return (pin["direction"], pin["use"], pin["ports"])

    missing = [name for name in reference.pins if name not in candidate.pins]
    added = [name for name in candidate.pins if name not in reference.pins]
    new_by_signature = {}
    for name in added:
        new_by_signature.setdefault(signature(candidate.pins[name]), []).append(name)
    for name in missing:
        matches = new_by_signature.get(signature(reference.pins[name]), [])
        if len(matches) == 1:
            problems.append(f"pin {name}: renamed to {matches[0]}")
            added.remove(matches[0])
        else:
            problems.append(f"pin {name}: missing")
    problems += [f"pin {name}: added" for name in added]

    for name, old in reference.pins.items():
        if name in candidate.pins:
            problems += compare_pin(name, old, candidate.pins[name], units)
    return problems


def compare_order(reference, candidate):
    problems = []
    for edge in EDGES:
        old = reference.get(edge)
        new = candidate.get(edge)
        if old is None and new is None:
            continue
        if old is None or new is None:
            problems.append(f"pin order {edge}: {'missing' if new is None else 'added'}")
            continue
        if old == new:
            continue
        if len(old) != len(new):
            problems.append(f"pin order {edge}: {len(new)} pins, reference {len(old)}")
        places = [index for index in range(max(len(old), len(new)))
                  if index >= len(old) or index >= len(new) or old[index] != new[index]]
        for index in places[:ORDER_LINES_SHOWN]:
            was = old[index] if index < len(old) else "none"
            now = new[index] if index < len(new) else "none"
            problems.append(f"pin order {edge}: place {index + 1} holds {now}, reference {was}")
        if len(places) > ORDER_LINES_SHOWN:
            problems.append(f"pin order {edge}: {len(places) - ORDER_LINES_SHOWN} more places differ")
    return problems


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: compare_pins.py REFERENCE_LEF REFERENCE_ORDER CANDIDATE_LEF CANDIDATE_ORDER\n"
                 "PIN COMPARE FAIL: wrong arguments")
    reference_lef, reference_order, candidate_lef, candidate_order = map(Path, sys.argv[1:])

    read = {}
    for path, reader in ((reference_lef, Lef), (reference_order, read_order),
                         (candidate_lef, Lef), (candidate_order, read_order)):
        try:
            read[path] = reader(path)
        except (OSError, UnicodeDecodeError, ParseError) as error:
            print(error)
            print(f"PIN COMPARE FAIL: cannot read {path}")
            return 1
    reference, reference_pins = read[reference_lef], read[reference_order]
    candidate, candidate_pins = read[candidate_lef], read[candidate_order]

    problems = order_problems(reference, reference_pins, reference_order)
    problems += order_problems(candidate, candidate_pins, candidate_order)
    problems += compare_lef(reference, candidate)
    problems += compare_order(reference_pins, candidate_pins)
    for problem in problems:
        print(problem)

    ordered = sum(len(pins) for pins in reference_pins.values())
    if problems:
        count = f"{len(problems)} difference" + ("s" if len(problems) > 1 else "")
        print(f"PIN COMPARE FAIL: {count} from {reference_lef} and {reference_order}")
        return 1
    size = " BY ".join(microns(value, reference.units) for value in reference.size)
    print(f"PIN COMPARE PASS: {len(reference.pins)} pins of {reference.macro} ({size}) "
          f"and the order of {ordered} signal pins match {reference_lef} and {reference_order}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
