"""Proves that no scan flop of the placed design lets its scan input change its next state while
scan_en is low, which is the reason for the func mode exception on the scan inputs
(constraints/func.sdc, section SCAN DATA). The proof enumerates every input of each master's
Liberty next_state function."""
import itertools
import re
import sys
from pathlib import Path


def tokens(text):
    found = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()*+^!'&|]|\S", text.replace(" ", ""))
    if "".join(found) != text.replace(" ", ""):
        sys.exit(f"cannot read function '{text}'")
    return found


class Expression:
    """Liberty Boolean syntax: ' and ! negate, * and & or juxtaposition are AND, ^ is XOR, + and | are OR."""

    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0
        self.tree = self.sum()
        if self.position != len(self.items):
            sys.exit(f"cannot read function '{text}'")

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def sum(self):
        node = self.xor()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.xor())
        return node

    def xor(self):
        node = self.product()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.product())
        return node

    def product(self):
        node = self.factor()
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.take()
            node = ("and", node, self.factor())
        return node

    def factor(self):
        item = self.take()
        if item == "!":
            node = ("not", self.factor())
        elif item == "(":
            node = self.sum()
            if self.take() != ")":
                sys.exit("unbalanced parentheses in a next_state function")
        elif item is not None and re.match(r"[A-Za-z_]", item):
            node = ("pin", item)
        else:
            sys.exit(f"unexpected '{item}' in a next_state function")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def pins(self, node=None):
        node = node or self.tree
        if node[0] == "pin":
            return {node[1]}
        return set().union(*(self.pins(child) for child in node[1:]))

    def value(self, values, node=None):
        node = node or self.tree
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "not":
            return not self.value(values, node[1])
        left = self.value(values, node[1])
        right = self.value(values, node[2])
        return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def next_states(liberty_text):
    functions = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", liberty_text):
        name = match.group(1)
        end = liberty_text.find("\n  cell", match.end())
        body = liberty_text[match.end():end if end > 0 else len(liberty_text)]
        state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", body)
        if state:
            functions[name] = state.group(1)
    return functions


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: prove_scan_exception.py LIBERTY PLACED_DEF")
    liberty, placed = (Path(argument) for argument in sys.argv[1:])
    functions = next_states(liberty.read_text())
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", placed.read_text(), re.M))
    scan_masters = sorted(master for master in masters if master in functions and "SCD" in functions[master])
    if not scan_masters:
        sys.exit(f"no scan flop of {liberty.name} is placed in {placed}")
    for master in scan_masters:
        expression = Expression(functions[master])
        pins = sorted(expression.pins())
        if "SCE" not in pins:
            sys.exit(f"FAIL {master}: next_state '{functions[master]}' has no SCE")
        others = [pin for pin in pins if pin not in ("SCE", "SCD")]
        for assignment in itertools.product((False, True), repeat=len(others)):
            values = dict(zip(others, assignment), SCE=False)
            low = expression.value(dict(values, SCD=False))
            high = expression.value(dict(values, SCD=True))
            if low != high:
                sys.exit(f"FAIL {master}: with SCE low, SCD changes next_state '{functions[master]}' at {values}")
        print(f"proved {master}: next_state '{functions[master]}' does not depend on SCD while SCE is low")
    print(f"SCAN EXCEPTION PROVED for {len(scan_masters)} scan flop masters")


main()
