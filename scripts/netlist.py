"""Gate netlist and DEF readers"""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\]:;,.=#]|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}
NONCORE_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
STD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


class ParseError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def is_std_cell(master):
    return bool(STD_CELL.search(master))


def is_noncore(master):
    return master.startswith(NONCORE_PREFIXES)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a net or port, most significant first"""
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        yield match.group(0), line


def _expression(module, tokens, index, stop):
    """Read a net expression up to a stop token and give its bits, most significant first"""
    bits = []
    while tokens[index][0] not in stop:
        word, line = tokens[index]
        if word == "{":
            inner, index = _expression(module, tokens, index + 1, {"}"})
            bits.extend(inner)
            index += 1
        elif word == ",":
            index += 1
        elif "'" in word:
            size, value = word.split("'", 1)
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            width = int(size)
            if base == "b":
                text = digits.rjust(width, "0")[-width:]
            elif base == "h":
                text = "".join(bin(int(digit, 16))[2:].rjust(4, "0") if digit not in "xXzZ" else "x" * 4
                               for digit in digits).rjust(width, "0")[-width:]
            elif base == "d":
                text = bin(int(digits))[2:].rjust(width, "0")[-width:]
            else:
                raise ParseError("line %d: unsupported constant %s" % (line, word))
            bits.extend("1'b" + bit for bit in text)
            index += 1
        elif word.startswith("\\") or re.match(r"[A-Za-z_]", word):
            name = plain(word)
            if tokens[index + 1][0] == "[":
                high = int(tokens[index + 2][0])
                if tokens[index + 3][0] == ":":
                    low = int(tokens[index + 4][0])
                    step = -1 if high >= low else 1
                    bits.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
                    index += 6
                else:
                    bits.append("%s[%d]" % (name, high))
                    index += 4
            else:
                bits.extend(module.bits(name))
                index += 1
        else:
            raise ParseError("line %d: unexpected '%s' in a connection" % (line, word))
    return bits, index


def read_verilog(path):
    """Read a structural netlist into modules; an unknown statement raises ParseError"""
    tokens = list(_tokens(open(path).read()))
    tokens.append(("<end>", tokens[-1][1] if tokens else 0))
    modules = {}
    module = None
    index = 0
    while tokens[index][0] != "<end>":
        word, line = tokens[index]

        # Module header
        if word == "module":
            module = Module(plain(tokens[index + 1][0]))
            modules[module.name] = module
            while tokens[index][0] != ";":
                index += 1
            index += 1
            continue
        if module is None:
            raise ParseError("%s:%d: '%s' outside a module" % (path, line, word))
        if word == "endmodule":
            module = None
            index += 1
            continue

        # Declarations
        if word in DECLARATIONS:
            direction = word
            index += 1
            width = None
            while tokens[index][0] != ";":
                item = tokens[index][0]
                if item in DECLARATIONS or item in ("signed", ","):
                    index += 1
                elif item == "[":
                    width = (int(tokens[index + 1][0]), int(tokens[index + 3][0]))
                    index += 5
                else:
                    name = plain(item)
                    if width:
                        module.widths[name] = width
                    if direction in ("input", "output", "inout"):
                        module.ports[name] = direction
                    index += 1
            index += 1
            continue

        # Continuous assignment
        if word == "assign":
            left, index = _expression(module, tokens, index + 1, {"="})
            right, index = _expression(module, tokens, index + 1, {";", ","})
            if len(left) != len(right):
                raise ParseError("%s:%d: assignment of %d bits to %d" % (path, line, len(right), len(left)))
            module.assigns.extend(zip(left, right))
            while tokens[index][0] != ";":
                index += 1
            index += 1
            continue

        # Instance
        if re.match(r"[A-Za-z_\\]", word) and (tokens[index + 1][0].startswith("\\") or re.match(r"[A-Za-z_]", tokens[index + 1][0])) \
                and tokens[index + 2][0] == "(":
            instance = Instance(plain(word), plain(tokens[index + 1][0]), line)
            index += 3
            while tokens[index][0] != ")":
                if tokens[index][0] == ",":
                    index += 1
                    continue
                if tokens[index][0] != ".":
                    raise ParseError("%s:%d: connection by order in %s" % (path, tokens[index][1], instance.name))
                pin = plain(tokens[index + 1][0])
                if tokens[index + 2][0] != "(":
                    raise ParseError("%s:%d: unreadable connection of %s" % (path, tokens[index][1], pin))
                bits, index = _expression(module, tokens, index + 3, {")"})
                instance.pins[pin] = bits
                index += 1
            if tokens[index + 1][0] != ";":
                raise ParseError("%s:%d: instance %s is not closed" % (path, line, instance.name))
            module.instances.append(instance)
            index += 2
            continue

        raise ParseError("%s:%d: cannot read the statement starting '%s'" % (path, line, word))
    if module is not None:
        raise ParseError("%s: module %s has no endmodule" % (path, module.name))
    if not modules:
        raise ParseError("%s: no module" % path)
    return modules


def top_module(modules):
    """The module that no other module instantiates"""
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ParseError("cannot tell the top module among %s" % ", ".join(sorted(tops)))
    return modules[tops[0]]


def read_def_components(path):
    """Design name, die box in um and the components of a DEF as (name, master, x, y, orient)"""
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (design and unit and die and section):
        raise ParseError("%s: no DESIGN, UNITS, DIEAREA or COMPONENTS section" % path)
    unit = float(unit.group(1))
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    components = []
    for entry in entries:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise ParseError("%s: cannot read the component '%s'" % (path, entry.strip()[:80]))
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            components.append((plain(name), master, int(place.group(1)) / unit, int(place.group(2)) / unit, place.group(3)))
        else:
            components.append((plain(name), master, None, None, None))
    if len(components) != int(section.group(1)):
        raise ParseError("%s: COMPONENTS declares %s entries, %d read" % (path, section.group(1), len(components)))
    box = [int(value) / unit for value in die.groups()]
    return {"design": design.group(1), "unit": unit, "die": box, "components": components, "text": text}
