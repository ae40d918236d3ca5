# Netlist and cell model reader

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.text = ""


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    size, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    else:
        per_digit = {"o": 3, "h": 4, "d": 0}[base]
        if per_digit == 0:
            bits = format(int(digits), "b")
        else:
            bits = "".join(format(int(digit, 16), f"0{per_digit}b") if digit not in "xXzZ?"
                           else digit.lower() * per_digit for digit in digits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"'{bit.lower()}" for bit in bits]


class Parser:
    """Read modules, declarations, assigns and named-port instances."""

    def __init__(self, words):
        self.words = words
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.words[position] if position < len(self.words) else None

    def take(self, expected=None):
        word = self.words[self.index]
        if expected is not None and word != expected:
            raise ValueError(f"expected '{expected}', found '{word}' near word {self.index}")
        self.index += 1
        return word

    def skip_to(self, word):
        while self.take() != word:
            pass

    def number(self):
        return int(self.take())

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return (high, low)

    def modules(self):
        found = {}
        while self.index < len(self.words):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.skip_balanced()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word in DIRECTIONS:
                    self.declaration(module, word, terminator=(",", ")"))
                    continue
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")

        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DIRECTIONS or word in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif word in ("always", "initial", "function", "task", "specify", "generate"):
                raise ValueError(f"{module.name} is not structural ('{word}')")
            elif re.match(r"[A-Za-z_\\]", word):
                self.instance(module, word)
            # anything else (stray ';') is passed over

    def skip_balanced(self):
        self.take()
        depth = 0
        while True:
            word = self.take()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    return

    def declaration(self, module, kind, terminator=(";",)):
        while self.peek() in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        bits = self.range()
        while True:
            name = self.take()
            if bits is not None:
                module.ranges[name] = bits
            if kind in DIRECTIONS:
                module.direction[name] = kind
                if name not in module.ports and terminator != (";",):
                    module.ports.append(name)
            if self.peek() == "=":
                self.skip_to(";")
                self.index -= 1
            if self.peek() == ",":
                self.take()
                if self.peek() in DIRECTIONS or self.peek() in terminator:
                    return
                continue
            if self.peek() in terminator:
                if terminator == (";",):
                    self.take()
                return

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator == "}":
                    return bits
        if "'" in word:
            return constant_bits(word)
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return expand(module, word)

    def instance(self, module, master):
        if self.peek() == "#":
            self.skip_balanced()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            word = self.take()
            if word == ",":
                continue
            if word != ".":
                raise ValueError(f"{module.name}.{name}: only named connections are read")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def expand(module, name):
    """Bits of a signal, most significant first."""
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        modules.update(Parser(tokens(text)).modules())
    return modules


MODEL = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
TYPES = ("wire", "reg", "logic", "signed", "unsigned")


def read_models(paths):
    """Port directions and body text of behavioural cell and memory models."""
    models = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for name, body in MODEL.findall(text):
            module = Module(name)
            module.text = body
            direction = None
            depth = 0
            for word in re.findall(r"\w+|\S", body):
                if word == "[":
                    depth += 1
                elif word == "]":
                    depth -= 1
                elif word in DIRECTIONS:
                    direction = word
                elif word in (";", ")", "=") and depth == 0:
                    direction = None
                elif direction and depth == 0 and word not in TYPES and re.match(r"[A-Za-z_]", word):
                    module.direction[word] = direction
                    module.ports.append(word)
            models[name] = module
    return models
