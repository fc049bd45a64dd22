import re

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|([()\[\]{},;.=:]))")
KEYWORDS = {"input", "output", "inout", "wire"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, raw_name):
        self.cell = cell
        self.raw_name = raw_name
        self.name = raw_name.lstrip("\\")
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.name = None
        self.ports = {}
        self.port_bits = {}
        self.instances = {}
        self.parent = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.parse(self.tokenize(text))
        self.loads = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                if net is not None:
                    self.loads.setdefault(self.find(net), []).append((instance, pin))

    @staticmethod
    def tokenize(text):
        tokens = []
        position = 0
        while True:
            match = TOKEN.match(text, position)
            if match is None:
                rest = text[position:].strip()
                if rest:
                    raise NetlistError(f"unreadable text near '{rest[:60]}'")
                return tokens
            tokens.append(match.group(match.lastindex))
            position = match.end()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def reference(self, tokens, index):
        bits, index = self.references(tokens, index)
        if len(bits) != 1:
            raise NetlistError(f"expected one bit, found {len(bits)} at '{tokens[index - 1]}'")
        return bits[0], index

    def references(self, tokens, index):
        # Bits of a name, select, constant or concatenation, MSB first
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = self.references(tokens, index)
                bits += part
            return bits, index + 1
        if re.match(r"\d+'", token):
            return [f"const:{token}"], index + 1
        if token in "()[]{},;.=:":
            raise NetlistError(f"expected a net, found '{token}'")
        name = token.lstrip("\\")
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            if tokens[index + 2] == "]":
                return [f"{name}[{tokens[index + 1]}]"], index + 3
            if tokens[index + 2] == ":" and tokens[index + 4] == "]":
                high, low = int(tokens[index + 1]), int(tokens[index + 3])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 5
            raise NetlistError(f"select on {name} not read")
        return [name], index

    def parse(self, tokens):
        statements = []
        current = []
        for token in tokens:
            current.append(token)
            if token == ";" or token == "endmodule":
                statements.append(current)
                current = []
        modules = 0
        for statement in statements:
            head = statement[0]
            if head == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError("more than one module in the netlist")
                self.name = statement[1].lstrip("\\")
            elif head == "endmodule":
                continue
            elif head in KEYWORDS:
                self.declaration(statement)
            elif head == "assign":
                left, index = self.reference(statement, 1)
                if statement[index] != "=":
                    raise NetlistError(f"assign to {left} not read")
                right, index = self.reference(statement, index + 1)
                if statement[index] != ";":
                    raise NetlistError(f"assign to {left} not read")
                self.join(right, left)
            else:
                self.instance(statement)

    def declaration(self, statement):
        kind = statement[0]
        index = 1
        width = None
        if statement[index] == "[":
            width = (int(statement[index + 1]), int(statement[index + 3]))
            index += 5
        names = [token.lstrip("\\") for token in statement[index:-1] if token != ","]
        if kind == "wire":
            return
        for name in names:
            self.ports[name] = (kind, width)
            if width is None:
                self.port_bits[name] = kind
            else:
                high, low = max(width), min(width)
                for bit in range(low, high + 1):
                    self.port_bits[f"{name}[{bit}]"] = kind

    def instance(self, statement):
        if len(statement) < 4 or statement[2] != "(":
            raise NetlistError(f"statement not read: {' '.join(statement[:8])}")
        instance = Instance(statement[0], statement[1])
        index = 3
        while statement[index] != ")":
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                raise NetlistError(f"positional or odd connection on {instance.name}")
            pin = statement[index + 1]
            index += 3
            if statement[index] == ")":
                instance.pins[pin] = None
            else:
                bits, index = self.references(statement, index)
                if statement[index] != ")":
                    raise NetlistError(f"connection {pin} of {instance.name} not read")
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for position, net in enumerate(bits):
                        instance.pins[f"{pin}[{len(bits) - 1 - position}]"] = net
            index += 1
        if statement[index + 1] != ";":
            raise NetlistError(f"statement not read after {instance.name}")
        if instance.name in self.instances:
            raise NetlistError(f"instance {instance.name} twice")
        self.instances[instance.name] = instance
