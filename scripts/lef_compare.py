#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_compare.py : outline and pins of two LEF abstracts
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class LefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

def tokenize(path):
    tokens = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for match in TOKEN.finditer(line):
                word = match.group(0)
                if word.startswith("#"):
                    break
                tokens.append((word, number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def at_end(self):
        return self.position >= len(self.tokens)

    def line(self):
        if self.at_end():
            return self.tokens[-1][1] if self.tokens else 0
        return self.tokens[self.position][1]

    def fail(self, message, line=None):
        raise LefError(f"{self.path} line {line or self.line()}: {message}")

    def next(self):
        if self.at_end():
            self.fail("file ends inside a statement")
        word = self.tokens[self.position][0]
        self.position += 1
        return word

    def statement(self):
        # Tokens up to the closing semicolon, which is dropped
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def skip_to_end(self, name):
        while not self.at_end():
            if self.next() == "END" and not self.at_end() and self.tokens[self.position][0] == name:
                self.position += 1
                return
        self.fail(f"no END {name}")


def number(reader, word, line):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        reader.fail(f"'{word}' is not a number", line)


def text(value):
    return format(value, "f")


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def rect_shape(reader, words, line):
    mask = None
    if words[:1] == ["MASK"] and len(words) > 1:
        mask, words = words[1], words[2:]
    if len(words) != 4:
        reader.fail(f"RECT takes four numbers, got '{' '.join(words)}'", line)
    x1, y1, x2, y2 = (number(reader, word, line) for word in words)
    return ("RECT", mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))


def polygon_shape(reader, words, line):
    mask = None
    if words[:1] == ["MASK"] and len(words) > 1:
        mask, words = words[1], words[2:]
    if len(words) < 6 or len(words) % 2:
        reader.fail(f"POLYGON takes three or more points, got '{' '.join(words)}'", line)
    values = [number(reader, word, line) for word in words]
    points = list(zip(values[0::2], values[1::2]))

    # Same outline from any start point and in either direction
    candidates = []
    for ring in (points, points[::-1]):
        for start in range(len(ring)):
            candidates.append(tuple(ring[start:] + ring[:start]))
    return ("POLYGON", mask, min(candidates))


def shape_text(layer, shape):
    kind, mask, values = shape
    if kind == "RECT":
        coordinates = " ".join(text(value) for value in values)
    else:
        coordinates = " ".join(f"{text(x)} {text(y)}" for x, y in values)
    mask_text = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{mask_text} {coordinates}"


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------

HEADER_SINGLE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")


def parse_port(reader, pin_name):
    port_class = None
    layer = None
    shapes = []
    layer_shapes = 0
    while True:
        line = reader.line()
        word = reader.next()
        if word == "END":
            break
        words = reader.statement()
        if word == "CLASS" and len(words) == 1 and port_class is None:
            port_class = words[0]
        elif word == "LAYER" and words:
            if layer is not None and layer_shapes == 0:
                reader.fail(f"LAYER {layer} of PIN {pin_name} has no shape", line)
            layer = " ".join(words)
            layer_shapes = 0
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                reader.fail(f"{word} before any LAYER in PIN {pin_name}", line)
            parse = rect_shape if word == "RECT" else polygon_shape
            shapes.append((layer, parse(reader, words, line)))
            layer_shapes += 1
        else:
            reader.fail(f"cannot parse '{' '.join([word] + words)}' in a PORT of PIN {pin_name}", line)
    if not shapes or layer_shapes == 0:
        reader.fail(f"a PORT of PIN {pin_name} has no shape on its last LAYER")
    return (port_class, tuple(sorted(Counter(shapes).items())))


def parse_pin(reader, name):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "ports": []}
    while True:
        line = reader.line()
        word = reader.next()
        if word == "END":
            closing = reader.next()
            if closing != name:
                reader.fail(f"PIN {name} closed by END {closing}", line)
            break
        if word == "PORT":
            pin["ports"].append(parse_port(reader, name))
            continue
        words = reader.statement()
        if word in ("DIRECTION", "USE", "SHAPE") and words and pin[word] is None:
            pin[word] = " ".join(words)
        else:
            reader.fail(f"cannot parse '{' '.join([word] + words)}' in PIN {name}", line)
    if not pin["ports"]:
        reader.fail(f"PIN {name} has no PORT")
    pin["ports"] = tuple(sorted(pin["ports"], key=repr))
    return pin


def parse_obs(reader):
    shapes = 0
    layers = []
    while True:
        word = reader.next()
        if word == "END":
            return shapes, layers
        words = reader.statement()
        if word == "LAYER" and words:
            layers.append(words[0])
        elif word in ("RECT", "POLYGON"):
            shapes += 1


def parse_macro(reader, name):
    macro = {"name": name, "header": {}, "SITE": [], "pins": {}, "obs_shapes": 0, "obs_layers": []}
    while True:
        line = reader.line()
        word = reader.next()
        if word == "END":
            closing = reader.next()
            if closing != name:
                reader.fail(f"MACRO {name} closed by END {closing}", line)
            return macro
        if word == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                reader.fail(f"PIN {pin_name} is given twice", line)
            macro["pins"][pin_name] = parse_pin(reader, pin_name)
            continue
        if word == "OBS":
            shapes, layers = parse_obs(reader)
            macro["obs_shapes"] += shapes
            macro["obs_layers"] += layers
            continue
        words = reader.statement()
        if word in HEADER_SINGLE and words and word not in macro["header"]:
            macro["header"][word] = header_value(reader, word, words, line)
        elif word == "SITE" and words:
            macro["SITE"].append(" ".join(words))
        else:
            reader.fail(f"cannot parse '{' '.join([word] + words)}' in the header of MACRO {name}", line)


def header_value(reader, word, words, line):
    if word == "ORIGIN":
        if len(words) != 2:
            reader.fail(f"ORIGIN takes two numbers, got '{' '.join(words)}'", line)
        return " ".join(text(number(reader, value, line)) for value in words)
    if word == "SIZE":
        if len(words) != 3 or words[1] != "BY":
            reader.fail(f"SIZE takes 'W BY H', got '{' '.join(words)}'", line)
        return f"{text(number(reader, words[0], line))} BY {text(number(reader, words[2], line))}"
    if word == "SYMMETRY":
        return " ".join(sorted(words))
    return " ".join(words)


# Statements outside the macro are skipped, but blocks are stepped over whole
# because PROPERTYDEFINITIONS holds lines that begin with MACRO.
NAMED_BLOCKS = ("MACRO", "SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE")
KEYWORD_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY")


def parse_file(path, macro_name):
    try:
        reader = Reader(path)
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    except UnicodeDecodeError:
        raise LefError(f"{path}: not a text file")
    macro = None
    while not reader.at_end():
        line = reader.line()
        word = reader.next()
        if word == "END":
            if reader.at_end():
                reader.fail("END without a name", line)
            if reader.next() == "LIBRARY":
                break
            reader.fail("END outside any block", line)
        if word in NAMED_BLOCKS:
            name = reader.next()
            if word == "MACRO" and name == macro_name:
                if macro is not None:
                    reader.fail(f"MACRO {name} is given twice", line)
                macro = parse_macro(reader, name)
            else:
                reader.skip_to_end(name)
        elif word in KEYWORD_BLOCKS:
            reader.skip_to_end(word)
        else:
            reader.statement()
    if macro is None:
        raise LefError(f"{path}: no MACRO {macro_name}")
    if "SIZE" not in macro["header"]:
        raise LefError(f"{path}: MACRO {macro_name} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: MACRO {macro_name} has no PIN")
    return macro


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def flat_shapes(pin):
    shapes = Counter()
    for _, port_shapes in pin["ports"]:
        for item, count in port_shapes:
            shapes[item] += count
    return shapes


def pin_summary(pin):
    shapes = sorted(flat_shapes(pin).elements())
    return f"{pin['DIRECTION']} {pin['USE']}, " + ", ".join(shape_text(layer, shape) for layer, shape in shapes)


def geometry_difference(name, old, new):
    old_shapes = flat_shapes(old)
    new_shapes = flat_shapes(new)
    if old_shapes == new_shapes:
        return f"pin {name}: same shapes grouped into other PORTs or PORT CLASS changed"

    old_layers = sorted({layer for layer, _ in old_shapes})
    new_layers = sorted({layer for layer, _ in new_shapes})
    if old_layers != new_layers:
        return (f"pin {name}: layer changed, {' '.join(old_layers)} -> {' '.join(new_layers)}: "
                f"{pin_summary(old)} -> {pin_summary(new)}")

    if sum(old_shapes.values()) == 1 and sum(new_shapes.values()) == 1:
        (layer, old_shape), = old_shapes
        (_, new_shape), = new_shapes
        if old_shape[0] == "RECT" and new_shape[0] == "RECT" and old_shape[1] == new_shape[1]:
            x1, y1, x2, y2 = old_shape[2]
            u1, v1, u2, v2 = new_shape[2]
            if (x2 - x1, y2 - y1) == (u2 - u1, v2 - v1):
                return (f"pin {name}: moved by ({u1 - x1:+f}, {v1 - y1:+f}) um on {layer}: "
                        f"{shape_text(layer, old_shape)} -> {shape_text(layer, new_shape)}")
            return (f"pin {name}: size changed on {layer}: "
                    f"{shape_text(layer, old_shape)} -> {shape_text(layer, new_shape)}")

    removed = sorted((old_shapes - new_shapes).elements())
    added = sorted((new_shapes - old_shapes).elements())
    return (f"pin {name}: shapes changed, {len(removed)} removed and {len(added)} added: "
            + "; ".join([f"-{shape_text(*item)}" for item in removed] + [f"+{shape_text(*item)}" for item in added]))


def compare(old, new):
    differences = []

    # Outline and header
    for word in HEADER_SINGLE:
        before = old["header"].get(word, "(none)")
        after = new["header"].get(word, "(none)")
        if before != after:
            differences.append(("header", f"{word} changed: {before} -> {after}"))
    if sorted(old["SITE"]) != sorted(new["SITE"]):
        differences.append(("header", f"SITE changed: {old['SITE'] or '(none)'} -> {new['SITE'] or '(none)'}"))

    # Pins
    for name in sorted(old["pins"].keys() - new["pins"].keys()):
        differences.append(("removed", f"pin removed: {name} ({pin_summary(old['pins'][name])})"))
    for name in sorted(new["pins"].keys() - old["pins"].keys()):
        differences.append(("added", f"pin added: {name} ({pin_summary(new['pins'][name])})"))
    for name in sorted(old["pins"].keys() & new["pins"].keys()):
        before = old["pins"][name]
        after = new["pins"][name]
        for word in ("DIRECTION", "USE", "SHAPE"):
            if before[word] != after[word]:
                differences.append((word.lower(), f"pin {name}: {word} changed, {before[word] or '(none)'} -> {after[word] or '(none)'}"))
        if before["ports"] != after["ports"]:
            differences.append(("geometry", geometry_difference(name, before, after)))
    return differences


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

KIND_NAMES = {
    "header":    "outline or header",
    "removed":   "pins removed",
    "added":     "pins added",
    "direction": "direction",
    "use":       "use",
    "shape":     "shape",
    "geometry":  "pin geometry",
}


def describe(label, path, macro):
    outline = macro["header"]["SIZE"]
    layers = " ".join(sorted(set(macro["obs_layers"]))) or "none"
    return (f"{label:<10} {path}: MACRO {macro['name']}, SIZE {outline}, {len(macro['pins'])} pins, "
            f"OBS {macro['obs_shapes']} shapes on {layers} (not compared)")


def main():
    parser = argparse.ArgumentParser(description="Compare outline and pins of two LEF abstracts, OBS excepted.")
    parser.add_argument("reference")
    parser.add_argument("new")
    parser.add_argument("--macro", default="shp_top")
    arguments = parser.parse_args()

    try:
        old = parse_file(arguments.reference, arguments.macro)
        new = parse_file(arguments.new, arguments.macro)
    except LefError as error:
        print(f"FAIL: not compared, {error}")
        return 2

    print(describe("reference", arguments.reference, old))
    print(describe("new", arguments.new, new))
    differences = compare(old, new)
    for _, message in differences:
        print(message)

    if differences:
        kinds = Counter(kind for kind, _ in differences)
        counts = ", ".join(f"{name} {kinds[kind]}" for kind, name in KIND_NAMES.items() if kind in kinds)
        plural = "" if len(differences) == 1 else "s"
        print(f"FAIL: {len(differences)} difference{plural} ({counts}) against {len(old['pins'])} reference pins")
        return 1
    print(f"PASS: {len(old['pins'])} pins and outline equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
