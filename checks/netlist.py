import gzip
import hashlib
import os
import re
import time


class CheckError(Exception):
    pass


def plain_name(name):
    """Return a name without Verilog or DEF escapes, as the RTL spells it."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name).strip()


def describe(path):
    """A file as the output names it: path, start of its SHA-256 and time of change."""
    try:
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(os.path.getmtime(path)))
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return f"{path} (sha256 {digest.hexdigest()[:12]}, {stamp} UTC)"


def open_text(path):
    try:
        if path.endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# LEF
def read_lef_pins(paths):
    """Direction of every pin of every macro in the LEF files."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open_text(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    macros[macro][pin] = "INOUT"
                elif words[0] == "DIRECTION" and macro and pin:
                    macros[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    if not macros:
        raise CheckError("no macros in " + " ".join(paths))
    return macros


# DESIGN
class Design:
    """One level: its cells by instance and the pins on each net."""

    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.cells = {}
        self.nets = {}
        self.aliases = {}

    def net(self, name):
        """The net that a name stands for once assigns have joined nets."""
        return self.aliases.get(name, name)

    def add_pin(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))


def def_statements(text, section):
    inside = False
    statement = []
    for line in text:
        words = line.split()
        if not words:
            continue
        if not inside:
            if words[0] == section:
                inside = True
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            return
        statement.extend(words)
        if statement[-1] == ";":
            yield statement
            statement = []
    raise CheckError(f"no complete {section} section")


def read_def(path, with_nets=True):
    design = None
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = Design(words[1], path)
                break
        if design is None:
            raise CheckError(f"{path}: no DESIGN line")
        for statement in def_statements(text, "COMPONENTS"):
            if statement[0] != "-" or len(statement) < 3:
                raise CheckError(f"{path}: cannot parse component {' '.join(statement)}")
            design.cells[plain_name(statement[1])] = statement[2]
        if not with_nets:
            return design
        for statement in def_statements(text, "NETS"):
            if statement[0] != "-":
                raise CheckError(f"{path}: cannot parse net {' '.join(statement[:6])}")
            net = plain_name(statement[1])
            words = statement[2:]
            index = 0
            while index < len(words) and words[index] == "(":
                instance, pin = words[index + 1], words[index + 2]
                if instance == "PIN":
                    design.add_pin(net, None, plain_name(pin))
                else:
                    design.add_pin(net, plain_name(instance), pin)
                index += 4
    return design


def verilog_tokens(text):
    pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHoOdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return pattern.findall(text)


def constant_bits(literal):
    """The bits of a sized constant, most significant first, as names of their own (1'b0, 1'bx)."""
    width, base, digits = re.match(r"(\d*)'([bBhHoOdD])(.+)", literal).groups()
    digits = digits.replace("_", "").lower()
    base = base.lower()
    if base == "d":
        bits = list(bin(int(digits))[2:]) if digits.isdigit() else ["x"]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz":
                bits += [digit] * size
            else:
                bits += list(format(int(digit, 16), f"0{size}b"))
    width = int(width) if width else 32
    padding = bits[0] if bits and bits[0] in "xz" else "0"
    bits = ([padding] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_verilog(path, module):
    """A flat gate-level module, as synthesis writes it: instances with named pins and assigns.

    Buses, part selects and concatenations are split into bits, so a net is
    one bit ("bus[3]") and a bus pin of an instance is named by bit
    ("scan_in[0]"), counted from the last element of its expression.
    """
    with open_text(path) as handle:
        tokens = verilog_tokens(handle.read())
    design = Design(module, path)
    index = 0
    found = False
    while index < len(tokens):
        if tokens[index] == "module" and plain_name(tokens[index + 1]) == module:
            found = True
            break
        index += 1
    if not found:
        raise CheckError(f"{path}: no module {module}")

    buses = {}

    def bit_range(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def element_bits(words):
        if len(words) == 1 and "'" in words[0]:
            return constant_bits(words[0])
        name = plain_name(words[0])
        if len(words) == 1:
            if name in buses:
                return [f"{name}[{bit}]" for bit in bit_range(*buses[name])]
            return [name]
        if len(words) == 4 and words[1] == "[" and words[2].isdigit() and words[3] == "]":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]" \
                and words[2].isdigit() and words[4].isdigit():
            return [f"{name}[{bit}]" for bit in bit_range(int(words[2]), int(words[4]))]
        raise CheckError(f"{path}: cannot parse net {' '.join(words)}")

    def expression_bits(words):
        """The bits of a net expression, most significant first, and whether it was a concatenation."""
        if not words:
            return [], False
        if words[0] != "{":
            return element_bits(words), False
        if words[-1] != "}" or "{" in words[1:]:
            raise CheckError(f"{path}: cannot parse concatenation {' '.join(words[:8])}")
        bits = []
        element = []
        for word in words[1:-1] + [","]:
            if word == ",":
                bits += element_bits(element)
                element = []
            else:
                element.append(word)
        return bits, True

    def net_expression(position):
        words = []
        while tokens[position] != ")":
            words.append(tokens[position])
            position += 1
        return words, position

    aliases = []
    declarations = {"input", "output", "inout", "wire", "reg", "supply0", "supply1"}
    while index < len(tokens) and tokens[index] != "endmodule":
        word = tokens[index]
        if word in declarations or word == "module":
            end = tokens.index(";", index)
            words = tokens[index + 1:end]
            if word != "module" and words[:1] == ["["] and len(words) > 5 and words[4] == "]":
                if not (words[1].isdigit() and words[3].isdigit()):
                    raise CheckError(f"{path}: cannot parse range of {' '.join(words[:8])}")
                for name in words[5:]:
                    if name != ",":
                        buses[plain_name(name)] = (int(words[1]), int(words[3]))
            index = end + 1
            continue
        if word == "assign":
            end = tokens.index(";", index)
            equal = tokens.index("=", index)
            left, _ = expression_bits(tokens[index + 1:equal])
            right, _ = expression_bits(tokens[equal + 1:end])
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
            aliases += zip(left, right)
            index = end + 1
            continue
        cell = word
        index += 1
        if tokens[index] == "#":
            depth = 0
            index += 1
            while True:
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            index += 1
        instance = plain_name(tokens[index])
        index += 1
        if tokens[index] != "(":
            raise CheckError(f"{path}: cannot parse instance {instance} of {cell}")
        design.cells[instance] = cell
        index += 1
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise CheckError(f"{path}: positional pins on {instance} are not read")
            pin = tokens[index + 1]
            if tokens[index + 2] != "(":
                raise CheckError(f"{path}: cannot parse pin {pin} of {instance}")
            words, index = net_expression(index + 3)
            bits, joined = expression_bits(words)
            if len(bits) == 1 and not joined:
                design.add_pin(bits[0], instance, pin)
            else:
                for position, net in enumerate(bits):
                    design.add_pin(net, instance, f"{pin}[{len(bits) - 1 - position}]")
            index += 1
        index += 1
        if tokens[index] != ";":
            raise CheckError(f"{path}: no ';' after instance {instance}")
        index += 1

    # Ports are nets of their own name, and an assign joins two nets into one.
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)
    design.aliases = {name: root(name) for name in parent}
    merged = {}
    for net, pins in design.nets.items():
        merged.setdefault(root(net), []).extend(pins)
    design.nets = merged
    return design


def read_design(path, module, with_nets=True):
    if path.endswith(".def") or path.endswith(".def.gz"):
        return read_def(path, with_nets)
    if path.endswith(".v") or path.endswith(".v.gz"):
        return read_verilog(path, module)
    raise CheckError(f"{path}: neither a DEF nor a Verilog netlist")
