import argparse
import re
import sys

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | `[^\n]*
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
NET_TYPES = ("wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor")

# the cone of the scan outputs is traced through every cell input but these two, which are
# left undriven. A cell that still depends on them in shift mode then gives x, so the cut
# netlist passes a shift test only where the full one would.
UNUSED_IN_SHIFT = ((re.compile(r"SDF"), "D"), (re.compile(r"ICG"), "ENA"))


class NetlistError(Exception):
    pass


# port bit for each bit of a connection, which lines up at the least significant end
def aligned(port_bits, connection_bits):
    offset = len(port_bits) - len(connection_bits)
    return [port_bits[index + offset] if index + offset >= 0 else None
            for index in range(len(connection_bits))]


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value, match.start(), match.end()))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.kept = set()
        self.needed = set()

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]

    def port_bits(self, direction):
        return [bit for port, (kind, _) in self.ports.items() if kind in direction for bit in self.bits(port)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("%s: unexpected end of file" % self.path)
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError("%s: expected '%s', found '%s' at offset %d"
                               % (self.path, expected, value, self.tokens[self.position][2]))
        self.position += 1
        return value

    def number(self):
        value = self.take()
        if not value.isdigit():
            raise NetlistError("%s: expected a number, found '%s'" % (self.path, value))
        return int(value)

    def skip_to(self, value):
        while self.take() != value:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # declarations (input [3:0] a, b) in the body or in an ANSI header
    def declaration(self, module, direction):
        while self.peek() in NET_TYPES or self.peek() == "signed":
            self.take()
        bounds = self.range()
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if direction is not None:
                module.ports[name] = (direction, bounds)
            if self.peek() == "[":
                raise NetlistError("%s: arrays are not supported (%s)" % (self.path, name))
            if self.peek() == "," and self.peek(1) not in DIRECTIONS:
                self.take(",")
                continue
            return

    def expression(self, module):
        value = self.take()
        if value == "{":
            if self.peek(1) == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in value or value.isdigit():
            size = value.split("'")[0]
            return [None] * (int(size) if size else 32)
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                last = self.number()
                self.take("]")
                step = -1 if first >= last else 1
                return [(value, index) for index in range(first, last + step, step)]
            self.take("]")
            return [(value, first)]
        return module.bits(value)

    # instance (TYPE NAME (.PIN(expr), ...)), connected by name
    def instance(self, module, start):
        cell = self.take()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise NetlistError("%s: instance %s connects by position" % (self.path, name))
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        end = self.tokens[self.position][3]
        self.take(";")
        module.instances.append((cell, name, pins, (start, end)))

    def assign(self, module, start):
        self.take("assign")
        pairs = []
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            pairs.append((left, right))
            if self.peek() != ",":
                break
            self.take(",")
        end = self.tokens[self.position][3]
        self.take(";")
        module.assigns.append((pairs, (start, end)))

    def module(self, ports_only):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError("%s: module %s has parameters" % (self.path, module.name))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                value = self.peek()
                if value in DIRECTIONS:
                    self.take()
                    self.declaration(module, value)
                else:
                    self.take()
            self.take(")")
        self.take(";")

        while self.peek() != "endmodule":
            value = self.peek()
            start = self.tokens[self.position][2]
            if value in DIRECTIONS:
                self.take()
                self.declaration(module, value)
                self.take(";")
            elif ports_only:
                self.take()
            elif value in NET_TYPES:
                self.take()
                self.declaration(module, None)
                self.take(";")
            elif value == "assign":
                self.assign(module, start)
            elif self.tokens[self.position][0] == "name":
                self.instance(module, start)
            else:
                raise NetlistError("%s: unexpected '%s' in module %s" % (self.path, value, module.name))
        self.take("endmodule")
        return module

    def modules(self, ports_only):
        found = []
        while self.position < len(self.tokens):
            value = self.peek()
            if value == "module":
                found.append(self.module(ports_only))
            elif value == "primitive":
                self.skip_to("endprimitive")
            else:
                raise NetlistError("%s: unexpected '%s' outside a module" % (self.path, value))
        return found


class Design:
    def __init__(self, models, netlists):
        self.cells = {}
        for path in models:
            with open(path) as source:
                for module in Parser(tokenize(source.read()), path).modules(ports_only=True):
                    self.cells[module.name] = module
        self.modules = {}
        self.texts = []
        for path in netlists:
            with open(path) as source:
                text = source.read()
            found = Parser(tokenize(text), path).modules(ports_only=False)
            for module in found:
                if module.name in self.modules:
                    raise NetlistError("module %s is defined twice" % module.name)
                self.modules[module.name] = module
            self.texts.append((text, found))
        self.drivers = {}
        self.dependencies = {}

    # drivers of each bit, as (instance index, pin, position) or (None, assign index, source bit)
    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for index, (cell, name, pins, _) in enumerate(module.instances):
            ports = self.ports_of(cell, name)
            for pin, bits in pins.items():
                if pin not in ports:
                    raise NetlistError("%s %s has no pin %s" % (cell, name, pin))
                if ports[pin][0] != "input":
                    for position, bit in enumerate(bits):
                        if bit is not None:
                            drivers.setdefault(bit, []).append((index, pin, position))
        for index, (pairs, _) in enumerate(module.assigns):
            for left, right in pairs:
                offset = len(right) - len(left)
                for position, bit in enumerate(left):
                    source = right[position + offset] if 0 <= position + offset < len(right) else None
                    drivers.setdefault(bit, []).append((None, index, source))
        self.drivers[module.name] = drivers
        return drivers

    def ports_of(self, cell, name):
        if cell in self.modules:
            return self.modules[cell].ports
        if cell in self.cells:
            return self.cells[cell].ports
        raise NetlistError("no model or netlist defines %s (instance %s)" % (cell, name))

    # input bits of an instance that one of its output bits depends on
    def inputs_behind(self, cell, pins, pin, position):
        if cell in self.modules:
            submodule = self.modules[cell]
            port_bit = aligned(submodule.bits(pin), pins[pin])[position]
            if port_bit is None:
                return []
            submodule.needed.add(port_bit)
            inputs = self.depends(submodule, port_bit)
            return [bit for input_pin, bits in pins.items()
                    for input_bit, bit in zip(aligned(submodule.bits(input_pin), bits), bits)
                    if input_bit in inputs]
        ports = self.cells[cell].ports
        unused = [port for pattern, port in UNUSED_IN_SHIFT if pattern.match(cell)]
        return [bit for input_pin, bits in pins.items()
                if ports[input_pin][0] in ("input", "inout") and input_pin not in unused
                for bit in bits]

    def trace(self, module, sinks):
        drivers = self.driver_map(module)
        seen = set()
        stack = list(sinks)
        while stack:
            bit = stack.pop()
            if bit is None or bit in seen:
                continue
            seen.add(bit)
            for index, pin, position in drivers.get(bit, []):
                if index is None:
                    module.kept.add(("assign", pin))
                    stack.append(position)
                    continue
                module.kept.add(("instance", index))
                cell, _, pins, _ = module.instances[index]
                stack += self.inputs_behind(cell, pins, pin, position)
        return seen

    def depends(self, module, port_bit):
        key = (module.name, port_bit)
        if key not in self.dependencies:
            self.dependencies[key] = set()
            inputs = set(module.port_bits(("input", "inout")))
            self.dependencies[key] = self.trace(module, [port_bit]) & inputs
        return self.dependencies[key]

    def cut(self, top, sinks):
        if top not in self.modules:
            raise NetlistError("the netlists do not define %s" % top)
        module = self.modules[top]
        self.trace(module, [bit for name in sinks for bit in module.bits(name)])
        for submodule in self.modules.values():
            if submodule is not module and submodule.needed:
                self.trace(submodule, submodule.needed)

    def write(self, path):
        with open(path, "w") as out:
            for text, modules in self.texts:
                dropped = []
                for module in modules:
                    for index, (_, _, _, span) in enumerate(module.instances):
                        if ("instance", index) not in module.kept:
                            dropped.append(span)
                    for index, (_, span) in enumerate(module.assigns):
                        if ("assign", index) not in module.kept:
                            dropped.append(span)
                position = 0
                for start, end in sorted(dropped):
                    out.write(text[position:start])
                    position = end
                out.write(text[position:])
                out.write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--sink", action="append", default=[], help="output port to trace from")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        design = Design(options.model, options.netlists)
        design.cut(options.top, options.sink or ["scan_out"])
        design.write(options.out)
    except (NetlistError, OSError) as error:
        print("scan_cone: %s" % error)
        return 1

    for module in design.modules.values():
        kept = sum(1 for kind, _ in module.kept if kind == "instance")
        print("scan_cone: %s keeps %d of %d cells" % (module.name, kept, len(module.instances)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
