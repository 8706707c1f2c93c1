import re

from checklib import CheckError

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S))", re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}          # name -> (direction, width or None)
        self.instances = {}      # name -> (cell, {pin: net or None})
        self.parent = {}
        self.constants = set()
        self.wires = set()

    def net(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.parent[first] = second

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width)]


def tokens(text):
    text = COMMENT.sub(" ", text)
    position = 0
    length = len(text)
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise CheckError(f"netlist has an unreadable token near '{text[position:position + 40]}'")
            return
        position = match.end()
        escaped, word, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("word", word)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        elif symbol is not None:
            yield ("symbol", symbol)
        if position >= length:
            return


def read(path):
    with open(path) as source:
        stream = list(tokens(source.read()))
    netlist = Netlist()
    index = 0

    def peek():
        return stream[index] if index < len(stream) else ("end", "")

    def take(kind=None, value=None):
        nonlocal index
        token = peek()
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise CheckError(f"netlist parse: expected {value or kind}, found '{token[1]}' (token {index})")
        index += 1
        return token

    def identifier():
        token = peek()
        if token[0] not in ("word", "name"):
            raise CheckError(f"netlist parse: expected a name, found '{token[1]}' (token {index})")
        take()
        return token[1]

    def expression():
        token = peek()
        if token[0] == "constant":
            take()
            netlist.constants.add(token[1])
            return "const:" + token[1]
        if token == ("symbol", "{"):
            take()
            parts = [expression()]
            while peek() == ("symbol", ","):
                take()
                parts.append(expression())
            take("symbol", "}")
            return parts
        name = identifier()
        if peek() == ("symbol", "["):
            take("symbol", "[")
            bit = take("number")[1]
            if peek() == ("symbol", ":"):
                raise CheckError(f"netlist parse: part select of {name} at token {index} is not read")
            take("symbol", "]")
            name = f"{name}[{bit}]"
        return name

    take("word", "module")
    netlist.module = identifier()
    while peek() != ("symbol", ";"):
        take()
    take("symbol", ";")

    while True:
        token = peek()
        if token == ("word", "endmodule"):
            take()
            break
        if token[0] == "end":
            raise CheckError("netlist ends without endmodule")
        if token[1] in ("input", "output", "inout", "wire"):
            keyword = take()[1]
            width = None
            if peek() == ("symbol", "["):
                take("symbol", "[")
                high = int(take("number")[1])
                take("symbol", ":")
                low = int(take("number")[1])
                take("symbol", "]")
                if low != 0:
                    raise CheckError(f"netlist parse: range [{high}:{low}] is not read")
                width = high + 1
            names = [identifier()]
            while peek() == ("symbol", ","):
                take()
                names.append(identifier())
            take("symbol", ";")
            if keyword == "wire":
                netlist.wires.update(names)
            else:
                for name in names:
                    netlist.ports[name] = (keyword, width)
            continue
        if token == ("word", "assign"):
            take()
            left = expression()
            take("symbol", "=")
            right = expression()
            take("symbol", ";")
            if isinstance(left, list) or isinstance(right, list):
                raise CheckError(f"netlist parse: assign of a concatenation at token {index} is not read")
            netlist.join(left, right)
            continue
        cell = identifier()
        name = identifier()
        pins = {}
        take("symbol", "(")
        while peek() != ("symbol", ")"):
            take("symbol", ".")
            pin = identifier()
            take("symbol", "(")
            pins[pin] = None if peek() == ("symbol", ")") else expression()
            take("symbol", ")")
            if peek() == ("symbol", ","):
                take()
        take("symbol", ")")
        take("symbol", ";")
        netlist.instances[name] = (cell, pins)
    return netlist


def module_ports(path):
    directions = {}
    module = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
            if match:
                module = match.group(1)
                directions[module] = {}
                continue
            match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w,\s]+);", line)
            if match and module:
                for name in match.group(2).split(","):
                    directions[module][name.strip()] = match.group(1)
    return directions
