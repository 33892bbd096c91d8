# ==========================================================================
# bsdl_reader.py : reader of the project's BSDL files
# ==========================================================================

import re

TOKEN = re.compile(r'\s*(?:(--[^\n]*)|("[^"\n]*")|([A-Za-z][\w]*)|(\d+(?:\.\d+)?(?:[eE][+-]?\d+)?)|(:=|[();:,&\[\]*.]))')

ATTRIBUTES_OF_ENTITY = {"COMPONENT_CONFORMANCE", "PIN_MAP", "COMPLIANCE_PATTERNS", "INSTRUCTION_LENGTH",
                        "INSTRUCTION_OPCODE", "INSTRUCTION_CAPTURE", "INSTRUCTION_PRIVATE",
                        "IDCODE_REGISTER", "REGISTER_ACCESS", "BOUNDARY_LENGTH", "BOUNDARY_REGISTER"}
TAP_ATTRIBUTES       = {"TAP_SCAN_IN", "TAP_SCAN_MODE", "TAP_SCAN_OUT", "TAP_SCAN_CLOCK"}


class BsdlError(Exception):
    pass


def tokens(text):
    result = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            rest = text[position:].strip()
            if not rest:
                break
            line = text.count("\n", 0, position) + 1
            raise BsdlError("unparsed text at line %d: %s" % (line, rest.splitlines()[0][:40]))
        position = match.end()
        comment, string, word, number, symbol = match.groups()
        if comment is not None:
            continue
        if string is not None:
            result.append(("string", string[1:-1]))
        elif word is not None:
            result.append(("word", word))
        elif number is not None:
            result.append(("number", number))
        else:
            result.append(("symbol", symbol))
    return result


def statements(items):
    """Token lists split at each semicolon."""
    groups = []
    current = []
    for item in items:
        if item == ("symbol", ";"):
            groups.append(current)
            current = []
        else:
            current.append(item)
    if current:
        raise BsdlError("text after the last semicolon: %s" % " ".join(value for _, value in current[:6]))
    return groups


def joined_string(items, what):
    """A string value written as one string or a concatenation of strings."""
    if not items:
        raise BsdlError("%s has no value" % what)
    parts = []
    for index, (kind, value) in enumerate(items):
        if index % 2 == 0 and kind == "string":
            parts.append(value)
        elif index % 2 == 1 and (kind, value) == ("symbol", "&"):
            continue
        else:
            raise BsdlError("%s is not a string concatenation near %s" % (what, value))
    if items[-1][0] != "string":
        raise BsdlError("%s ends on an operator" % what)
    return "".join(parts)


def split_top(text, separator=","):
    """Splits at separators outside parentheses."""
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth < 0:
                raise BsdlError("unbalanced parentheses in %s" % text[:40])
        if character == separator and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += character
    if depth != 0:
        raise BsdlError("unbalanced parentheses in %s" % text[:40])
    if current.strip():
        parts.append(current.strip())
    return parts


def port_bit(text):
    """res_data(3) -> res_data[3], clk -> clk, * -> None."""
    text = text.strip()
    if text == "*":
        return None
    match = re.fullmatch(r"([A-Za-z]\w*)\s*(?:\(\s*(\d+)\s*\))?", text)
    if match is None:
        raise BsdlError("bad port reference %s" % text)
    return match.group(1) if match.group(2) is None else "%s[%s]" % (match.group(1), match.group(2))


class Bsdl:
    def __init__(self):
        self.entity = None
        self.ports = []
        self.pin_map = {}
        self.linkage = {}
        self.attributes = {}
        self.tap = {}
        self.opcodes = {}
        self.cells = []


def read(path):
    with open(path) as handle:
        text = handle.read()
    bsdl = Bsdl()
    groups = statements(tokens(text))
    if not groups:
        raise BsdlError("%s holds no statement" % path)

    # entity NAME is generic (PHYSICAL_PIN_MAP : string := "NAME")
    head = groups[0]
    if len(head) < 4 or head[0] != ("word", "entity") or head[2] != ("word", "is"):
        raise BsdlError("no entity declaration")
    bsdl.entity = head[1][1]
    generic = head[3:]
    expected = [("word", "generic"), ("symbol", "("), ("word", "PHYSICAL_PIN_MAP"), ("symbol", ":"),
                ("word", "string"), ("symbol", ":=")]
    if generic[:6] != expected or len(generic) != 8 or generic[6][0] != "string" or generic[7] != ("symbol", ")"):
        raise BsdlError("generic PHYSICAL_PIN_MAP expected after the entity name")
    pin_map_name = generic[6][1]

    # Ports: the statement groups from 'port (' up to the closing ');'
    index = 1
    if groups[index][:2] != [("word", "port"), ("symbol", "(")]:
        raise BsdlError("port list expected after the generic")

    # The last declaration ends with the list's own closing parenthesis
    declarations = []
    current = groups[index][2:]
    while True:
        opened = sum(1 for item in current if item == ("symbol", "("))
        closed = sum(1 for item in current if item == ("symbol", ")"))
        if closed == opened + 1 and current[-1] == ("symbol", ")"):
            declarations.append(current[:-1])
            break
        declarations.append(current)
        index += 1
        if index >= len(groups):
            raise BsdlError("port list not closed")
        current = groups[index]
    for declaration in declarations:
        values = [value for _, value in declaration]
        if ":" not in values:
            raise BsdlError("bad port declaration: %s" % " ".join(values))
        colon = values.index(":")
        names = [value for value in values[:colon] if value != ","]
        mode = values[colon + 1]
        if mode not in ("in", "out", "inout", "buffer", "linkage"):
            raise BsdlError("bad port mode %s" % mode)
        kind = values[colon + 2:]
        if kind == ["bit"]:
            width = None
        elif len(kind) == 6 and kind[0] == "bit_vector" and kind[1] == "(" and kind[3] == "to" and kind[5] == ")":
            width = (int(kind[2]), int(kind[4]))
        else:
            raise BsdlError("bad port type %s" % " ".join(kind))
        for name in names:
            bsdl.ports.append((name, mode, width))
    index += 1

    # use STD_1149_1_2001.all
    if [value for _, value in groups[index]] != ["use", "STD_1149_1_2001", ".", "all"]:
        raise BsdlError("use STD_1149_1_2001.all expected")
    index += 1

    constants = {}
    ended = False
    for group in groups[index:]:
        values = [value for _, value in group]
        if ended:
            raise BsdlError("statement after the end of the entity: %s" % " ".join(values[:6]))
        if values[:1] == ["end"]:
            if values != ["end", bsdl.entity]:
                raise BsdlError("end %s expected" % bsdl.entity)
            ended = True
            continue
        if values[:1] == ["constant"]:
            if len(values) < 5 or values[2:5] != [":", "PIN_MAP_STRING", ":="]:
                raise BsdlError("bad constant %s" % " ".join(values[:5]))
            constants[values[1]] = joined_string(group[5:], "constant " + values[1])
            continue
        if values[:1] != ["attribute"] or len(values) < 7 or values[2] != "of" or values[4] != ":" or \
                values[6] != "is":
            raise BsdlError("unparsed statement: %s" % " ".join(values[:8]))
        name, target, kind = values[1], values[3], values[5]
        value = group[7:]
        if name in TAP_ATTRIBUTES:
            if kind != "signal" or name in bsdl.tap:
                raise BsdlError("%s must be given once, as a signal attribute" % name)
            bsdl.tap[name] = (target, [item for _, item in value])
        elif name in ATTRIBUTES_OF_ENTITY:
            if kind != "entity" or target != bsdl.entity:
                raise BsdlError("%s must be an attribute of entity %s" % (name, bsdl.entity))
            if name in bsdl.attributes:
                raise BsdlError("%s given twice" % name)
            if len(value) == 1 and value[0][0] in ("number", "word"):
                bsdl.attributes[name] = value[0][1]
            else:
                bsdl.attributes[name] = joined_string(value, name)
        else:
            raise BsdlError("attribute %s is not read by this reader" % name)
    if not ended:
        raise BsdlError("no end of the entity")

    if bsdl.attributes.get("PIN_MAP") != "PHYSICAL_PIN_MAP":
        raise BsdlError("PIN_MAP must be PHYSICAL_PIN_MAP")
    if pin_map_name not in constants:
        raise BsdlError("no pin map constant %s" % pin_map_name)
    read_pin_map(bsdl, constants[pin_map_name])
    read_opcodes(bsdl)
    read_boundary(bsdl)
    return bsdl


def read_pin_map(bsdl, text):
    widths = {name: width for name, _, width in bsdl.ports}
    modes = {name: mode for name, mode, _ in bsdl.ports}
    for entry in split_top(text):
        if ":" not in entry:
            raise BsdlError("bad pin map entry %s" % entry)
        name, pins = [part.strip() for part in entry.split(":", 1)]
        if name not in widths:
            raise BsdlError("pin map names %s, which is no port" % name)
        if pins.startswith("("):
            pins = [pin.strip() for pin in pins[1:-1].split(",")]
        else:
            pins = [pins]
        width = widths[name]
        if modes[name] == "linkage":
            if width is None or len(pins) != width[1] - width[0] + 1:
                raise BsdlError("linkage %s maps %d pins to its range" % (name, len(pins)))
            bsdl.linkage[name] = pins
        elif width is None:
            if len(pins) != 1:
                raise BsdlError("port %s maps %d pins" % (name, len(pins)))
            bsdl.pin_map[name] = pins[0]
        else:
            if len(pins) != width[1] - width[0] + 1:
                raise BsdlError("port %s maps %d pins to its range" % (name, len(pins)))
            for offset, pin in enumerate(pins):
                bsdl.pin_map["%s[%d]" % (name, width[0] + offset)] = pin
    unmapped = [name for name, _, _ in bsdl.ports if name not in bsdl.linkage and name not in bsdl.pin_map
                and not any(key.startswith(name + "[") for key in bsdl.pin_map)]
    if unmapped:
        raise BsdlError("ports without pins: %s" % " ".join(unmapped))


def read_opcodes(bsdl):
    for entry in split_top(bsdl.attributes.get("INSTRUCTION_OPCODE", "")):
        match = re.fullmatch(r"([A-Za-z]\w*)\s*\(([01,\s]+)\)", entry)
        if match is None:
            raise BsdlError("bad opcode entry %s" % entry)
        codes = [code.strip() for code in match.group(2).split(",")]
        if match.group(1) in bsdl.opcodes:
            raise BsdlError("instruction %s given twice" % match.group(1))
        bsdl.opcodes[match.group(1)] = codes
    if not bsdl.opcodes:
        raise BsdlError("no INSTRUCTION_OPCODE")


def read_boundary(bsdl):
    for entry in split_top(bsdl.attributes.get("BOUNDARY_REGISTER", "")):
        match = re.fullmatch(r"(\d+)\s*\(((?:[^()]|\([^()]*\))*)\)", entry)
        if match is None:
            raise BsdlError("bad boundary register entry %s" % entry)
        fields = [field.strip() for field in match.group(2).split(",")]
        if len(fields) not in (4, 7):
            raise BsdlError("cell %s has %d fields" % (match.group(1), len(fields)))
        cell = {"number": int(match.group(1)), "cell": fields[0], "port": port_bit(fields[1]),
                "function": fields[2], "safe": fields[3], "control": None, "disable": None, "result": None}
        if len(fields) == 7:
            if not fields[4].isdigit():
                raise BsdlError("cell %s has control cell %s" % (match.group(1), fields[4]))
            cell["control"] = int(fields[4])
            cell["disable"] = fields[5]
            cell["result"] = fields[6]
        bsdl.cells.append(cell)
    if not bsdl.cells:
        raise BsdlError("no BOUNDARY_REGISTER")


def integer(bsdl, name):
    value = bsdl.attributes.get(name)
    if value is None or not value.isdigit():
        raise BsdlError("%s missing or not a number" % name)
    return int(value)


def register_lengths(bsdl):
    """Data register and its length for each instruction (REGISTER_ACCESS)."""
    lengths = {}
    for entry in split_top(bsdl.attributes.get("REGISTER_ACCESS", "")):
        match = re.fullmatch(r"([A-Za-z]\w*)\s*(?:\[\s*(\d+)\s*\])?\s*\(([\w,\s]+)\)", entry)
        if match is None:
            raise BsdlError("bad register access entry %s" % entry)
        register = match.group(1)
        if register == "BOUNDARY":
            length = integer(bsdl, "BOUNDARY_LENGTH")
        elif register == "DEVICE_ID":
            length = 32
        elif register == "BYPASS":
            length = 1
        elif match.group(2):
            length = int(match.group(2))
        else:
            raise BsdlError("register %s has no length" % register)
        for instruction in match.group(3).split(","):
            lengths[instruction.strip()] = (register, length)
    return lengths
