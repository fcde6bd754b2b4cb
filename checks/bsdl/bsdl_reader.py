import re


class BsdlError(Exception):
    pass


class Cell:
    def __init__(self, number, name, port, function, safe):
        self.number = number
        self.name = name
        self.port = port                 # BSDL form, pmt1_high(5)
        self.function = function.lower()
        self.safe = safe

    @property
    def pin(self):
        """The port bit in the netlist's form, pmt1_high[5]."""
        return re.sub(r"\((\d+)\)$", r"[\1]", self.port)


class Description:
    def __init__(self):
        self.entity = None
        self.ports = []                  # (name, mode, bit indices or None)
        self.pin_map = {}                # port bit in the netlist's form -> pin
        self.tap = {}                    # TAP_SCAN_IN and so on -> port
        self.tck_max_hz = None
        self.compliance = {}             # port -> value
        self.instruction_length = None
        self.opcodes = {}                # instruction -> codes, leftmost bit nearest tdi
        self.instruction_capture = None
        self.idcode = None               # 32 characters, leftmost bit 31
        self.register_access = {}        # instruction -> (register, length)
        self.boundary_length = None
        self.cells = []

    def bits(self, mode):
        names = []
        for name, port_mode, indices in self.ports:
            if port_mode == mode:
                names += [name] if indices is None else [f"{name}[{index}]" for index in indices]
        return names

    def code(self, instruction):
        codes = self.opcodes.get(instruction)
        if not codes:
            raise BsdlError(f"no opcode for {instruction}")
        return codes[0]


def strings(value):
    """The text of a string value made of quoted pieces joined by &."""
    pieces = re.findall(r'"([^"]*)"', value)
    rest = re.sub(r'"[^"]*"', "", value).replace("&", "").strip()
    if not pieces or rest:
        raise BsdlError(f"not a string: {value.strip()[:60]}")
    return "".join(pieces)


def split_top(text):
    """Items separated by commas outside parentheses."""
    items = []
    depth = 0
    current = ""
    for char in text:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        items.append(current.strip())
    return items


def read(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"--[^\n]*", "", text)
    description = Description()

    entity = re.search(r"\bentity\s+(\w+)\s+is\b", text, re.I)
    if not entity:
        raise BsdlError("no entity")
    description.entity = entity.group(1)

    # PORTS
    start = re.search(r"\bport\s*\(", text, re.I)
    if not start:
        raise BsdlError("no port list")
    depth = 1
    index = start.end()
    while depth:
        if index >= len(text):
            raise BsdlError("unterminated port list")
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        index += 1
    for entry in text[start.end():index - 1].split(";"):
        match = re.fullmatch(r"\s*([\w\s,]+?)\s*:\s*(\w+)\s+(bit|bit_vector\s*\(\s*(\d+)\s+(to|downto)\s+(\d+)\s*\))\s*",
                             entry, re.I)
        if not match:
            raise BsdlError(f"cannot read port entry {entry.strip()!r}")
        indices = None
        if match.group(4):
            first, last = int(match.group(4)), int(match.group(6))
            step = 1 if match.group(5).lower() == "to" else -1
            indices = list(range(first, last + step, step))
        for name in re.split(r"\s*,\s*", match.group(1).strip()):
            description.ports.append((name, match.group(2).lower(), indices))

    # ATTRIBUTES AND CONSTANTS
    attributes = {}
    for name, target, kind, value in re.findall(r"\battribute\s+(\w+)\s+of\s+(\w+)\s*:\s*(entity|signal)\s+is\s+"
                                                r"(.*?);", text, re.I | re.S):
        if kind.lower() == "signal":
            attributes.setdefault(name.upper(), []).append((target, value.strip()))
        else:
            if target != description.entity:
                raise BsdlError(f"attribute {name} of {target}, not of the entity")
            attributes[name.upper()] = value.strip()
    constants = dict((name, value) for name, value in
                     re.findall(r"\bconstant\s+(\w+)\s*:\s*PIN_MAP_STRING\s*:=\s*(.*?);", text, re.I | re.S))

    def entity_attribute(name):
        if name not in attributes:
            raise BsdlError(f"no attribute {name}")
        return attributes[name]

    # PIN MAP
    generic = re.search(r'PHYSICAL_PIN_MAP\s*:\s*string\s*:=\s*"(\w+)"', text, re.I)
    if not generic or generic.group(1) not in constants:
        raise BsdlError("no PIN_MAP_STRING for the default PHYSICAL_PIN_MAP")
    for entry in split_top(strings(constants[generic.group(1)])):
        match = re.fullmatch(r"(\w+)\s*:\s*(\(([^)]*)\)|\w+)", entry)
        if not match:
            raise BsdlError(f"cannot read pin map entry {entry!r}")
        port = match.group(1)
        pins = [pin.strip() for pin in match.group(3).split(",")] if match.group(3) else [match.group(2)]
        indices = next((item[2] for item in description.ports if item[0] == port), "missing")
        if indices == "missing":
            raise BsdlError(f"pin map names {port}, which is not a port")
        if indices is None:
            description.pin_map[port] = pins[0]
        else:
            if len(pins) != len(indices):
                raise BsdlError(f"{port} has {len(indices)} bits and {len(pins)} pins")
            for index, pin in zip(indices, pins):
                description.pin_map[f"{port}[{index}]"] = pin

    # TAP
    for name in ("TAP_SCAN_IN", "TAP_SCAN_MODE", "TAP_SCAN_OUT", "TAP_SCAN_CLOCK", "TAP_SCAN_RESET"):
        entries = attributes.get(name, [])
        if len(entries) != 1:
            if name == "TAP_SCAN_RESET" and not entries:
                continue
            raise BsdlError(f"{len(entries)} ports with {name}")
        port, value = entries[0]
        description.tap[name] = port
        if name == "TAP_SCAN_CLOCK":
            clock = re.fullmatch(r"\(\s*([0-9.eE+\-]+)\s*,\s*(\w+)\s*\)", value)
            if not clock:
                raise BsdlError(f"cannot read TAP_SCAN_CLOCK {value}")
            description.tck_max_hz = float(clock.group(1))

    if "COMPLIANCE_PATTERNS" in attributes:
        match = re.fullmatch(r"\(([^)]*)\)\s*\(([01]+)\)", strings(attributes["COMPLIANCE_PATTERNS"]).strip())
        if not match:
            raise BsdlError("cannot read COMPLIANCE_PATTERNS")
        ports = [port.strip() for port in match.group(1).split(",")]
        if len(ports) != len(match.group(2)):
            raise BsdlError("COMPLIANCE_PATTERNS has a pattern of another width")
        description.compliance = dict(zip(ports, match.group(2)))

    # INSTRUCTIONS
    description.instruction_length = int(entity_attribute("INSTRUCTION_LENGTH"))
    for entry in split_top(strings(entity_attribute("INSTRUCTION_OPCODE"))):
        match = re.fullmatch(r"(\w+)\s*\(([01,\s]+)\)", entry)
        if not match:
            raise BsdlError(f"cannot read opcode entry {entry!r}")
        codes = [code.strip() for code in match.group(2).split(",")]
        if any(len(code) != description.instruction_length for code in codes):
            raise BsdlError(f"{match.group(1)} has a code that is not {description.instruction_length} bits")
        description.opcodes[match.group(1).upper()] = codes
    description.instruction_capture = strings(entity_attribute("INSTRUCTION_CAPTURE")).strip()
    if "IDCODE_REGISTER" in attributes:
        description.idcode = strings(attributes["IDCODE_REGISTER"]).strip()
        if not re.fullmatch(r"[01]{32}", description.idcode):
            raise BsdlError("IDCODE_REGISTER is not 32 bits")
    if "REGISTER_ACCESS" in attributes:
        for entry in split_top(strings(attributes["REGISTER_ACCESS"])):
            match = re.fullmatch(r"(\w+)\s*\[\s*(\d+)\s*\]\s*\(([^)]*)\)", entry)
            if not match:
                raise BsdlError(f"cannot read register access {entry!r}")
            for instruction in match.group(3).split(","):
                description.register_access[instruction.strip().upper()] = (match.group(1), int(match.group(2)))

    # BOUNDARY REGISTER
    description.boundary_length = int(entity_attribute("BOUNDARY_LENGTH"))
    for entry in split_top(strings(entity_attribute("BOUNDARY_REGISTER"))):
        match = re.fullmatch(r"(\d+)\s*\((.*)\)", entry)
        if not match:
            raise BsdlError(f"cannot read boundary cell {entry!r}")
        fields = [field.strip() for field in split_top(match.group(2))]
        if len(fields) not in (4, 7):
            raise BsdlError(f"boundary cell {match.group(1)} has {len(fields)} fields")
        description.cells.append(Cell(int(match.group(1)), *fields[:4]))
    description.cells.sort(key=lambda cell: cell.number)
    return description
