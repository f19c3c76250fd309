#!/usr/bin/env python3
# ==================================================================
# eco_mutants.py  mutants of a revision's new RTL lines
# ==================================================================

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------
# Tokens
# ------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*\s*[A-Za-z_][^*]*\*\))
  | (?P<directive>`[^\n]*)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<number>(?:\d[\d_]*)?'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ?_]+|'[01xXzZ](?![\w'])|\d[\d_]*)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z_][A-Za-z0-9_$]*|\\\S+)
  | (?P<operator>===|!==|==\?|!=\?|<<<|>>>|<<=|>>=|\+:|-:|::|<=|>=|==|!=|&&|\|\||<<|>>
                 |~&|~\||~\^|\^~|\+\+|--|\*\*|\+=|-=|\*=|/=|\|=|&=|\^=|'\{|'\(
                 |[-+*/%<>=!~&|^?:;,.\#@()\[\]{}])
""", re.VERBOSE | re.DOTALL)


class Token:
    __slots__ = ("kind", "text", "start", "end", "line")

    def __init__(self, kind, text, start, end, line):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end
        self.line = line


def tokenize(text, name):
    code = []
    comment_lines = set()
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"{name}:{line}: no token at {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("comment", "attribute", "directive"):
            comment_lines.update(range(line, line + value.count("\n") + 1))
        elif kind != "space":
            code.append(Token(kind, value, match.start(), match.end(), line))
        line += value.count("\n")
        position = match.end()
    return code, comment_lines


# ------------------------------------------------------------------
# Expressions
# ------------------------------------------------------------------

class Node:
    def __init__(self, kind, first, last, **fields):
        self.kind = kind
        self.first = first
        self.last = last
        self.__dict__.update(fields)


BINARY_LEVELS = [
    {"||"}, {"&&"}, {"|"}, {"^", "~^", "^~"}, {"&"},
    {"==", "!=", "===", "!==", "==?", "!=?"},
    {"<", "<=", ">", ">="},
    {"<<", ">>", "<<<", ">>>"},
    {"+", "-"}, {"*", "/", "%"}, {"**"},
]
UNARY = {"~", "!", "&", "|", "^", "~&", "~|", "~^", "^~", "-", "+"}

DECLARATION_WORDS = {"logic", "wire", "reg", "bit", "int", "integer", "byte", "shortint", "longint",
                     "input", "output", "inout", "var", "tri", "genvar", "signed", "unsigned"}
PROCESS_WORDS = {"always", "always_ff", "always_comb", "always_latch", "initial", "final"}
LOOP_WORDS = {"for", "foreach", "while", "repeat"}


class Parser:
    """Statement and expression reader for the synthesizable subset in rtl/."""

    def __init__(self, tokens, name, ports):
        self.tokens = tokens
        self.name = name
        self.ports = ports
        self.position = 0
        self.roles = [None] * len(tokens)
        self.role = "structure"
        self.expressions = []
        self.targets = []
        self.registers = []

    # token access

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index].text if index < len(self.tokens) else ""

    def fail(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)].line if self.tokens else 0
        raise CannotRun(f"{self.name}:{line}: {message}")

    def take(self, role=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        self.roles[self.position] = role or self.role
        self.position += 1
        return self.position - 1

    def expect(self, text, role=None):
        if self.peek() != text:
            self.fail(f"expected {text!r}, found {self.peek()!r}")
        return self.take(role)

    def skip_balanced(self, role):
        opening = self.peek()
        closing = {"(": ")", "[": "]", "{": "}", "'{": "}", "'(": ")"}[opening]
        depth = 0
        while True:
            text = self.peek()
            if text in ("(", "[", "{", "'{", "'("):
                depth += 1
            elif text in (")", "]", "}"):
                depth -= 1
            self.take(role)
            if depth == 0:
                if self.tokens[self.position - 1].text != closing:
                    self.fail("unbalanced brackets")
                return

    def skip_to_semicolon(self, role):
        while self.peek() != ";":
            if self.peek() in ("(", "[", "{", "'{", "'("):
                self.skip_balanced(role)
            else:
                self.take(role)
        self.take(role)

    # expressions

    def expression(self, role):
        saved = self.role
        self.role = role
        node = self.ternary()
        self.role = saved
        return node

    def ternary(self):
        condition = self.binary(0)
        if self.peek() != "?":
            return condition
        self.take()
        then = self.ternary()
        self.expect(":")
        other = self.ternary()
        return Node("ternary", condition.first, other.last, condition=condition, then=then, other=other)

    def binary(self, level):
        if level == len(BINARY_LEVELS):
            return self.unary()
        left = self.binary(level + 1)
        while self.peek() in BINARY_LEVELS[level]:
            operator = self.take()
            right = self.binary(level + 1)
            left = Node("binary", left.first, right.last, operator=operator, left=left, right=right)
        return left

    def unary(self):
        if self.peek() in UNARY:
            operator = self.take()
            operand = self.unary()
            return Node("unary", operator, operand.last, operator=operator, operand=operand)
        return self.primary()

    def primary(self):
        token = self.tokens[self.position] if self.position < len(self.tokens) else None
        if token is None:
            self.fail("unexpected end of expression")
        if token.kind == "number":
            index = self.take()
            node = Node("number", index, index)
            if self.peek() == "'(":
                node = self.cast(node)
            return node
        if token.kind == "string":
            index = self.take()
            return Node("string", index, index)
        if token.text == "(":
            first = self.take()
            inner = self.ternary()
            last = self.expect(")")
            node = Node("paren", first, last, inner=inner)
            if self.peek() == "'(":
                node = self.cast(node)
            return node
        if token.text == "{":
            return self.concatenation()
        if token.text == "'{":
            first = self.position
            self.skip_balanced(self.role)
            return Node("pattern", first, self.position - 1)
        if token.kind == "name":
            return self.reference()
        self.fail(f"unexpected {token.text!r} in an expression")

    def cast(self, node):
        self.take()
        inner = self.ternary()
        last = self.expect(")")
        return Node("cast", node.first, last, inner=inner)

    def concatenation(self):
        first = self.take()
        head = self.ternary()
        if self.peek() == "{":
            self.take()
            items = self.expression_list("}")
            self.expect("}")
            last = self.expect("}")
            return Node("replication", first, last, count=head, items=items)
        items = [head]
        while self.peek() == ",":
            self.take()
            items.append(self.ternary())
        last = self.expect("}")
        return Node("concatenation", first, last, items=items)

    def expression_list(self, closing):
        items = []
        while self.peek() != closing:
            items.append(self.ternary())
            if self.peek() == ",":
                self.take()
        return items

    def reference(self):
        first = self.take()
        while self.peek() == "::":
            self.take()
            if self.tokens[self.position].kind != "name":
                self.fail("expected a name after ::")
            self.take()
        if self.peek() == "(":
            self.take()
            arguments = self.expression_list(")")
            last = self.expect(")")
            return Node("call", first, last, arguments=arguments)
        if self.peek() == "'(":
            return self.cast(Node("name", first, first))
        selects = []
        while self.peek() in ("[", "."):
            if self.peek() == ".":
                self.take()
                if self.tokens[self.position].kind != "name":
                    self.fail("expected a member name")
                self.take()
                continue
            selects.append(self.select())
        last = self.position - 1
        return Node("reference", first, last, selects=selects)

    def select(self):
        opening = self.take()
        low = high = None
        mode = "index"
        index = self.ternary()
        if self.peek() in (":", "+:", "-:"):
            mode = {":": "range", "+:": "up", "-:": "down"}[self.peek()]
            self.take()
            high, low = index, self.ternary()
        closing = self.expect("]")
        return Node("select", opening, closing, mode=mode, index=index, high=high, low=low)

    # statements

    def statement(self):
        text = self.peek()
        if text == "begin":
            self.block(self.statement)
        elif text in ("unique", "unique0", "priority"):
            self.take("structure")
            self.statement()
        elif text == "if":
            self.take("structure")
            self.expect("(", "structure")
            self.expressions.append(self.expression("logic"))
            self.expect(")", "structure")
            self.statement()
            if self.peek() == "else":
                self.take("structure")
                self.statement()
        elif text in ("case", "casez", "casex"):
            self.case()
        elif text in LOOP_WORDS:
            self.take("header")
            if self.peek() == "(":
                self.skip_balanced("header")
            self.statement()
        elif text == ";":
            self.take("structure")
        elif text.startswith("$"):
            self.skip_to_semicolon("fixed")
        elif text in DECLARATION_WORDS:
            self.skip_to_semicolon("declaration")
        else:
            self.assignment()

    def block(self, item):
        self.expect("begin", "structure")
        self.label()
        while self.peek() != "end":
            item()
        self.expect("end", "structure")
        self.label()

    def label(self):
        if self.peek() == ":":
            self.take("structure")
            self.take("structure")

    def case(self):
        self.take("structure")
        self.expect("(", "structure")
        self.expression("fixed")
        self.expect(")", "structure")
        while self.peek() != "endcase":
            if self.peek() == "default":
                self.take("structure")
                if self.peek() == ":":
                    self.take("structure")
            else:
                saved = self.role
                self.role = "fixed"
                self.expression_list(":")
                self.role = saved
                self.expect(":", "structure")
            self.statement()
        self.take("structure")

    def target(self):
        saved = self.role
        self.role = "target"
        node = self.primary()
        self.role = saved
        return node

    def assignment(self):
        first = self.position
        target = self.target()
        if target.kind not in ("reference", "concatenation"):
            self.fail("expected an assignment")
        self.targets.append(target)
        operator = self.peek()
        if operator in ("++", "--"):
            self.take("logic")
            self.expect(";", "structure")
            return
        if operator not in ("<=", "=", "+=", "-=", "*=", "/=", "|=", "&=", "^="):
            self.fail(f"expected an assignment operator, found {operator!r}")
        self.take("logic")
        self.expressions.append(self.expression("logic"))
        last = self.expect(";", "structure")
        if operator == "<=":
            self.registers.append((first, last, target))

    # module items

    def source(self):
        while self.position < len(self.tokens):
            if self.peek() != "module":
                self.fail(f"expected a module, found {self.peek()!r}")
            self.module()
        return self

    def module(self):
        self.take("declaration")
        self.take("declaration")
        while self.peek() == "import":
            self.skip_to_semicolon("declaration")
        if self.peek() == "#":
            self.take("declaration")
            self.skip_balanced("declaration")
        if self.peek() == "(":
            self.skip_balanced("declaration")
        self.expect(";", "declaration")
        while self.peek() != "endmodule":
            self.item()
        self.take("structure")
        self.label()

    def item(self):
        text = self.peek()
        token = self.tokens[self.position]
        if text in ("typedef", "import", "genvar") or text in DECLARATION_WORDS:
            self.skip_to_semicolon("declaration")
        elif text in ("localparam", "parameter"):
            self.parameter()
        elif text == "assign":
            self.take("structure")
            while True:
                self.targets.append(self.target())
                self.expect("=", "logic")
                self.expressions.append(self.expression("logic"))
                if self.peek() != ",":
                    break
                self.take("structure")
            self.expect(";", "structure")
        elif text in PROCESS_WORDS:
            self.take("structure")
            if self.peek() == "@":
                self.take("structure")
                if self.peek() == "(":
                    self.skip_balanced("structure")
                else:
                    self.take("structure")
            self.statement()
        elif text == "for":
            self.take("header")
            self.skip_balanced("header")
            self.generate_body()
        elif text == "if":
            self.take("structure")
            self.expect("(", "structure")
            self.expression("fixed")
            self.expect(")", "structure")
            self.generate_body()
            if self.peek() == "else":
                self.take("structure")
                if self.peek() == "if":
                    self.item()
                else:
                    self.generate_body()
        elif text in ("generate", "endgenerate", ";"):
            self.take("structure")
        elif text in ("function", "task"):
            end = "end" + text
            while self.peek() != end:
                self.take("opaque")
            self.take("opaque")
            self.label()
        elif token.kind == "name" and (self.peek(1) == "#" or (self.peek(2) == "(" and
                                                              self.tokens[self.position + 1].kind == "name")):
            self.instance()
        elif token.kind == "name":
            self.skip_to_semicolon("declaration")
        else:
            self.fail(f"unexpected {text!r} at module level")

    def generate_body(self):
        if self.peek() == "begin":
            self.block(self.item)
        else:
            self.item()

    def parameter(self):
        self.take("declaration")
        while True:
            while self.peek() not in ("=", ";", ","):
                if self.peek() == "[":
                    self.skip_balanced("declaration")
                else:
                    self.take("declaration")
            if self.peek() == "=":
                self.take("logic")
                self.expressions.append(self.expression("logic"))
            if self.peek() != ",":
                break
            self.take("declaration")
        self.expect(";", "declaration")

    def instance(self):
        module = self.tokens[self.take("instance")].text
        if self.peek() == "#":
            self.take("parameter")
            self.skip_balanced("parameter")
        while True:
            self.take("instance")
            while self.peek() == "[":
                self.skip_balanced("instance")
            self.connections(module)
            if self.peek() != ",":
                break
            self.take("instance")
        self.expect(";", "instance")

    def connections(self, module):
        self.expect("(", "instance")
        directions = self.ports.get(module, {})
        while self.peek() != ")":
            if self.peek() == "." and self.peek(1) == "*":
                self.take("connection")
                self.take("connection")
            elif self.peek() == ".":
                self.take("connection")
                port = self.tokens[self.take("connection")].text
                self.expect("(", "connection")
                if self.peek() != ")":
                    if directions.get(port) == "input":
                        self.expressions.append(self.expression("logic"))
                    else:
                        self.expression("connection")
                self.expect(")", "connection")
            else:
                self.expression("connection")
            if self.peek() == ",":
                self.take("connection")
        self.take("instance")


def module_ports(tokens):
    """Port directions of every module header, by port name."""
    ports = {}
    index = 0
    while index < len(tokens):
        if tokens[index].text != "module":
            index += 1
            continue
        module = tokens[index + 1].text
        index += 2
        while tokens[index].text == "import":
            while tokens[index].text != ";":
                index += 1
            index += 1
        if tokens[index].text == "#":
            depth = 0
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[index].text, 0)
                index += 1
                if depth == 0 and tokens[index - 1].text == ")":
                    break
        directions = {}
        if tokens[index].text == "(":
            depth = 0
            direction = None
            last_name = None
            while True:
                text = tokens[index].text
                if text in ("(", "[", "{"):
                    depth += 1
                elif text in (")", "]", "}"):
                    depth -= 1
                if depth == 1 and text in ("input", "output", "inout"):
                    direction = text
                elif depth == 1 and tokens[index].kind == "name":
                    last_name = text
                if (depth == 1 and text == ",") or depth == 0:
                    if direction and last_name:
                        directions[last_name] = direction
                    last_name = None
                index += 1
                if depth == 0:
                    break
        ports[module] = directions
    return ports


# ------------------------------------------------------------------
# Patch reading
# ------------------------------------------------------------------

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")


def added_lines(patch):
    """The '+' lines of each file of a unified diff, by new line number."""
    files = {}
    current = None
    old_left = new_left = 0
    new_line = 0
    for raw in Path(patch).read_text().splitlines():
        if old_left > 0 or new_left > 0:
            if raw.startswith("+"):
                files[current][new_line] = raw[1:]
                new_line += 1
                new_left -= 1
            elif raw.startswith("-"):
                old_left -= 1
            elif raw.startswith("\\"):
                pass
            else:
                new_line += 1
                old_left -= 1
                new_left -= 1
            continue
        if raw.startswith("+++ "):
            current = raw[4:].split("\t")[0].strip()
            if current.startswith("b/"):
                current = current[2:]
            files.setdefault(current, {})
        elif raw.startswith("@@"):
            match = HUNK.match(raw)
            if not match or current is None:
                raise CannotRun(f"{patch}: unreadable hunk header {raw!r}")
            old_left = int(match.group(2) or 1)
            new_left = int(match.group(4) or 1)
            new_line = int(match.group(3))
    if not files:
        raise CannotRun(f"{patch}: no file in the patch")
    return files


# ------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------

class Mutant:
    def __init__(self, path, line, column, order, change, edits):
        self.path = path
        self.line = line
        self.column = column
        self.order = order
        self.change = change
        self.edits = edits
        self.number = 0
        self.source = None
        self.file_order = 0
        self.edits_text = None
        self.verdict = None
        self.results = {}
        self.detail = ""

    @property
    def place(self):
        return f"{self.path}:{self.line}"

    def caught_by(self):
        return [run for run, (result, _) in self.results.items() if result == "fail"]


def number_value(text):
    """Width, base letter and value of a literal, or None for x, z and fills."""
    match = re.fullmatch(r"(\d[\d_]*)?'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if match:
        base = match.group(2).lower()
        digits = match.group(3).replace("_", "")
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        width = int(match.group(1).replace("_", "")) if match.group(1) else 32
        return width, base, value
    if re.fullmatch(r"\d[\d_]*", text):
        value = int(text.replace("_", ""))
        return None, "d", value
    return None


def number_text(width, base, value):
    if width is None:
        return str(value)
    if base == "h":
        return f"{width}'h{value:0{(width + 3) // 4}X}"
    if base == "b":
        return f"{width}'b{value:0{width}b}"
    if base == "o":
        return f"{width}'o{value:0{(width + 2) // 3}o}"
    return f"{width}'d{value}"


class Generator:
    def __init__(self, path, text, tokens, parser, added):
        self.path = path
        self.text = text
        self.tokens = tokens
        self.parser = parser
        self.added = added
        self.mutants = []

    def source(self, first, last):
        return " ".join(self.text[self.tokens[first].start:self.tokens[last].end].split())

    def short(self, first, last):
        text = self.source(first, last)
        return text if len(text) <= 30 else text[:27] + "..."

    def add(self, anchor, order, change, edits):
        token = self.tokens[anchor]
        if token.line in self.added:
            column = token.start - self.text.rfind("\n", 0, token.start)
            self.mutants.append(Mutant(self.path, token.line, column, order, change, edits))

    def replace(self, index, text):
        return (self.tokens[index].start, self.tokens[index].end, text)

    def span(self, first, last, text):
        return (self.tokens[first].start, self.tokens[last].end, text)

    def run(self):
        for node in self.parser.expressions:
            self.walk(node, None)
        for node in self.parser.targets:
            self.walk_target(node)
        for first, last, target in self.parser.registers:
            self.add(first, 9, f"assignment to {self.short(target.first, target.last)} left out",
                     [self.span(first, last, ";")])
        return self.mutants

    # operators, terms, inversions and constants

    def walk(self, node, parent):
        kind = node.kind
        if kind == "binary":
            operator = self.tokens[node.operator].text
            swap = {"&": "|", "|": "&", "&&": "||", "||": "&&",
                    "==": "!=", "!=": "==", "===": "!==", "!==": "==="}.get(operator)
            if swap:
                self.add(node.operator, 1, f"{operator} to {swap}", [self.replace(node.operator, swap)])
            if operator in ("&", "|", "&&", "||") and not (
                    parent is not None and parent.kind == "binary"
                    and self.tokens[parent.operator].text == operator):
                self.drop_terms(node, operator)
            self.walk(node.left, node)
            self.walk(node.right, node)
        elif kind == "unary":
            operator = self.tokens[node.operator].text
            if operator in ("~", "!"):
                self.add(node.operator, 2, f"{operator} dropped before {self.short(node.operand.first, node.operand.last)}",
                         [self.replace(node.operator, "")])
            elif operator in ("~|", "~&"):
                self.add(node.operator, 2, f"{operator} to {operator[1]}", [self.replace(node.operator, operator[1])])
            swap = {"|": "&", "&": "|", "~|": "~&", "~&": "~|"}.get(operator)
            if swap:
                self.add(node.operator, 1, f"reduction {operator} to {swap}", [self.replace(node.operator, swap)])
            self.walk(node.operand, node)
        elif kind == "reference":
            if not (parent is not None and parent.kind == "unary"
                    and self.tokens[parent.operator].text in ("~", "!")):
                self.add(node.first, 3, f"~ added before {self.short(node.first, node.last)}",
                         [(self.tokens[node.first].start, self.tokens[node.first].start, "~")])
            for select in node.selects:
                self.shift(node, select)
        elif kind == "number":
            self.flip(node.first)
        elif kind == "ternary":
            self.walk(node.condition, node)
            self.walk(node.then, node)
            self.walk(node.other, node)
        elif kind in ("paren", "cast"):
            self.walk(node.inner, node)
        elif kind in ("concatenation", "replication"):
            for item in node.items:
                self.walk(item, node)

    def chain(self, node, operator):
        if node.kind == "binary" and self.tokens[node.operator].text == operator:
            return self.chain(node.left, operator) + self.chain(node.right, operator)
        return [node]

    def drop_terms(self, node, operator):
        terms = self.chain(node, operator)
        for position, term in enumerate(terms):
            if position == 0:
                start, end = self.tokens[term.first].start, self.tokens[terms[1].first].start
            else:
                start, end = self.tokens[terms[position - 1].last].end, self.tokens[term.last].end
            self.add(term.first, 4, f"term {self.short(term.first, term.last)} dropped from {operator}",
                     [(start, end, "")])

    def flip(self, index):
        text = self.tokens[index].text
        if text in ("'0", "'1"):
            other = "'1" if text == "'0" else "'0"
            self.add(index, 5, f"{text} to {other}", [self.replace(index, other)])
            return
        parsed = number_value(text)
        if parsed is None:
            return
        width, base, value = parsed
        bits = width if width is not None else max(value.bit_length(), 1)
        for bit in range(bits):
            flipped = number_text(width, base, value ^ (1 << bit))
            self.add(index, 5, f"bit {bit} of {text}: {flipped}", [self.replace(index, flipped)])

    # selects

    def shift(self, reference, select, target=False):
        name = ("target " if target else "") + self.source(reference.first, select.first - 1)
        if select.mode == "index":
            index = select.index
            old = self.source(index.first, index.last)
            parsed = number_value(old) if index.first == index.last else None
            if parsed is not None:
                moved = str(parsed[2] - 1 if parsed[2] > 0 else parsed[2] + 1)
            elif index.first == index.last:
                moved = f"{old} + 1"
            else:
                moved = f"({old}) + 1"
            self.add(select.first, 6, f"{name}[{old}] to [{moved}]", [self.span(index.first, index.last, moved)])
        elif select.mode == "range":
            high = number_value(self.tokens[select.high.first].text) if select.high.first == select.high.last else None
            low = number_value(self.tokens[select.low.first].text) if select.low.first == select.low.last else None
            if high is None or low is None:
                return
            step = -1 if low[2] > 0 else 1
            moved = f"{high[2] + step}:{low[2] + step}"
            self.add(select.first, 6, f"{name}[{high[2]}:{low[2]}] to [{moved}]",
                     [self.span(select.high.first, select.low.last, moved)])
        else:
            base = self.source(select.high.first, select.high.last)
            moved = f"({base}) + 1"
            width = self.source(select.low.first, select.low.last)
            self.add(select.first, 6, f"{name}[{base} +: {width}] to [{moved} +: {width}]",
                     [self.span(select.high.first, select.high.last, moved)])

    def walk_target(self, node):
        if node.kind == "reference":
            for select in node.selects:
                self.shift(node, select, target=True)
        elif node.kind == "concatenation":
            for item in node.items:
                self.walk_target(item)


def apply_edits(text, edits):
    """Edits keep every newline they remove, so line numbers stay."""
    for start, end, replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + "\n" * text[start:end].count("\n") + text[end:]
    return text


LINE_REASONS = [
    ("opaque", None),
    ("declaration", "declaration"),
    ("instance", "instance"),
    ("parameter", "parameter override"),
    ("connection", "output or kit-cell connection"),
    ("header", "loop header"),
    ("fixed", "case label or selector"),
    ("logic", "no operand to change"),
    ("target", "assignment target"),
    ("structure", "structure"),
]


def line_reason(roles, place):
    for role, reason in LINE_REASONS:
        if role in roles:
            if reason is None:
                raise CannotRun(f"{place}: a new line inside a function or task is not read")
            return reason
    raise CannotRun(f"{place}: a new line was not read")


# ------------------------------------------------------------------
# Sources and mutants of one revision
# ------------------------------------------------------------------

def design_files(design, build):
    def local(path):
        return str(Path(build) / path[len("build/"):]) if path.startswith("build/") else path
    rtl = [local(path) for path in design["files"]]
    bench = [local(path) for path in design["bench"]["files"]]
    return rtl, bench


def make_mutants(rtl, patch):
    added = added_lines(patch)
    ports = {}
    sources = {}
    for path in rtl:
        if not Path(path).is_file():
            raise CannotRun(f"{path}: missing")
        text = Path(path).read_text()
        tokens, comments = tokenize(text, path)
        sources[path] = (text, tokens, comments)
        ports.update(module_ports(tokens))

    mutants = []
    readings = []
    for file_order, (name, numbers) in enumerate(added.items()):
        # A file that the patch only takes lines from has none to mutate
        if not numbers:
            continue
        matches = [path for path in rtl if path == name or path.endswith("/" + name)]
        if len(matches) != 1:
            raise CannotRun(f"{patch}: {name} is not one file of the design")
        path = matches[0]
        text, tokens, comments = sources[path]
        source_lines = text.splitlines()
        for number, expected in numbers.items():
            if number > len(source_lines) or source_lines[number - 1] != expected:
                raise CannotRun(f"{path}:{number}: the patched copy differs from {patch}")
        parser = Parser(tokens, path, ports).source()
        generated = Generator(name, text, tokens, parser, set(numbers)).run()
        for mutant in generated:
            mutant.edits_text = apply_edits(text, mutant.edits)
            mutant.source = path
            mutant.file_order = file_order
        mutants += generated
        roles_by_line = {}
        for token, role in zip(tokens, parser.roles):
            roles_by_line.setdefault(token.line, set()).add(role)
        readings.append((name, numbers, roles_by_line, comments))

    # Repeats and changes that leave the text as it was
    mutants.sort(key=lambda mutant: (mutant.file_order, mutant.line, mutant.column, mutant.order))
    unique = []
    seen = set()
    for mutant in mutants:
        if mutant.edits_text == sources[mutant.source][0] or mutant.edits_text in seen:
            continue
        seen.add(mutant.edits_text)
        unique.append(mutant)
    duplicates = len(mutants) - len(unique)
    for number, mutant in enumerate(unique, 1):
        mutant.number = number

    # What each added line gave
    lines = []
    for name, numbers, roles_by_line, comments in readings:
        counts = {}
        for mutant in unique:
            if mutant.path == name:
                counts[mutant.line] = counts.get(mutant.line, 0) + 1
        for number in sorted(numbers):
            place = f"{name}:{number}"
            if number not in roles_by_line:
                reason = "comment" if number in comments else "blank"
            elif number in counts:
                reason = f"{counts[number]} mutant{'s' if counts[number] > 1 else ''}"
            else:
                reason = line_reason(roles_by_line[number], place)
            lines.append((place, reason, numbers[number].strip()))
    return unique, lines, duplicates


# ------------------------------------------------------------------
# Bench runs
# ------------------------------------------------------------------

BENCH_ERROR = re.compile(r"^ERROR: (\S+?):\d+:")


def command(template, fields, plusargs):
    argv = []
    for word in shlex.split(template):
        if word == "{plusargs}":
            argv += plusargs
        else:
            argv.append(word.format(**fields))
    return argv


def execute(argv, log, timeout):
    """Exit code of a command, or None after the time limit."""
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(argv, stdout=output, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
        except OSError as error:
            raise CannotRun(f"{argv[0]}: {error.strerror}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


class Bench:
    def __init__(self, args, design, rtl, files):
        self.args = args
        self.top = design["bench"]["top"]
        self.rtl = rtl
        self.files = files
        period = design["clocks"][0]["period_ns"]
        runs = {}
        for entry in design["bench"]["plusargs"]:
            words = entry.split()
            runs[" ".join(word.lstrip("+") for word in words)] = words + [f"+period_ns={period}"]
        chosen = args.runs.split() if args.runs else list(runs)
        for name in chosen:
            if name not in runs:
                raise CannotRun(f"the bench has no run {name}; it has {', '.join(runs)}")
        self.runs = {name: runs[name] for name in chosen}

    def file_list(self, folder, replaced=None, copy=None):
        files = [copy if path == replaced else path for path in self.rtl]
        files += list(self.args.cells) + self.files
        listing = folder / "files.f"
        listing.write_text("".join(f"{path}\n" for path in files))
        return listing

    def compile(self, folder, listing):
        argv = command(self.args.compile, {"top": self.top, "files": listing, "cache": folder / "cache"}, [])
        return execute(argv, folder / "compile.log", self.args.timeout)

    def simulate(self, folder, listing, run, cache):
        log = folder / (run.replace("=", "_").replace(" ", "_") + ".log")
        argv = command(self.args.run, {"top": self.top, "files": listing, "cache": cache}, self.runs[run])
        return self.result(execute(argv, log, self.args.timeout), log)

    def result(self, code, log):
        """pass, fail, timeout or crash, and the line that tells."""
        if code is None:
            return "timeout", f"over {self.args.timeout:.0f} s"
        if code < 0:
            return "crash", f"ended by signal {-code}"
        lines = log.read_text(errors="replace").splitlines()
        verdicts = [line for line in lines if line.startswith(("BENCH PASS", "BENCH FAIL"))]
        failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
        failures += [line for line in lines
                     if (match := BENCH_ERROR.match(line)) and match.group(1) in self.files]
        if code == 0 and verdicts == ["BENCH PASS"]:
            return "pass", ""
        if code == 1 and failures:
            return "fail", failures[0].strip()[:100]
        return "crash", f"exit code {code} with {len(verdicts)} BENCH lines and no error of the bench"


def first_error(log):
    for line in Path(log).read_text(errors="replace").splitlines():
        if "error" in line.lower():
            return line.strip()[:100]
    return ""


def test_mutant(bench, mutant, out):
    folder = out / f"{mutant.number:03d}"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    copy = folder / Path(mutant.source).name
    copy.write_text(mutant.edits_text)
    listing = bench.file_list(folder, mutant.source, str(copy))
    try:
        code = bench.compile(folder, listing)
        if code is None:
            mutant.verdict, mutant.detail = "undecided", "compile over the time limit"
            return mutant
        if code != 0:
            # A compile that fails without naming the mutated copy failed
            # for another reason, which is no verdict on the mutant.
            if str(copy) in (folder / "compile.log").read_text(errors="replace"):
                mutant.verdict, mutant.detail = "not compiled", first_error(folder / "compile.log")
            else:
                mutant.verdict, mutant.detail = "undecided", f"compile exit code {code} names no mutated file"
            return mutant
        for run in bench.runs:
            mutant.results[run] = bench.simulate(folder, listing, run, folder / "cache")
            if bench.args.stop_at_catch and mutant.results[run][0] == "fail":
                break
        problems = [f"{run} {result}, {detail}" for run, (result, detail) in mutant.results.items()
                    if result in ("timeout", "crash")]
        if mutant.caught_by():
            mutant.verdict = "caught"
        elif problems:
            mutant.verdict, mutant.detail = "undecided", "; ".join(problems)
        else:
            mutant.verdict = "survived"
        return mutant
    finally:
        shutil.rmtree(folder / "cache", ignore_errors=True)


def test_unmutated(bench, out, pool, rows):
    folder = out / "unmutated"
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    listing = bench.file_list(folder)
    code = bench.compile(folder, listing)
    if code != 0:
        raise CannotRun(f"the unmutated sources do not compile ({folder / 'compile.log'}): "
                        f"{first_error(folder / 'compile.log')}")

    # Each run builds into a cache of its own, because they run at once.
    def one(run):
        cache = folder / ("cache_" + run.replace("=", "_").replace(" ", "_"))
        try:
            return run, bench.simulate(folder, listing, run, cache)
        finally:
            shutil.rmtree(cache, ignore_errors=True)

    problems = []
    for run, (result, detail) in pool.map(one, bench.runs):
        rows.append(f"{run:<20} {result}{', ' + detail if detail else ''}")
        print(f"unmutated {rows[-1]}", flush=True)
        if result != "pass":
            problems.append(f"{run} {result} ({detail})")
    if problems:
        raise CannotRun("the unmutated sources fail the bench: " + "; ".join(problems))


# ------------------------------------------------------------------
# Listed survivors
# ------------------------------------------------------------------

SURVIVOR_KINDS = ("equivalent", "weakness")


def read_survivors(path):
    """Number, place, change, kind and reason of each listed survivor."""
    listed = {}
    if path is None:
        return listed
    if not Path(path).is_file():
        raise CannotRun(f"{path}: missing")
    for count, raw in enumerate(Path(path).read_text().splitlines(), 1):
        if not raw.strip() or raw.startswith("#"):
            continue
        fields = [field.strip() for field in raw.split("\t")]
        if (len(fields) != 5 or not fields[0].isdigit() or fields[3] not in SURVIVOR_KINDS
                or len(fields[4].split()) < 4):
            raise CannotRun(f"{path}:{count}: expected number, place, change, 'equivalent' or 'weakness' "
                            "and a reason, separated by tabs")
        if int(fields[0]) in listed:
            raise CannotRun(f"{path}:{count}: mutant {fields[0]} is listed twice")
        listed[int(fields[0])] = fields[1:]
    return listed


def check_listing(mutants, listed):
    """Survivors that are not listed and listed mutants that are not survivors."""
    problems = []
    by_number = {mutant.number: mutant for mutant in mutants}
    for number, (place, change, _, _) in listed.items():
        mutant = by_number.get(number)
        if mutant is None or mutant.place != place or mutant.change != change:
            problems.append(f"listed survivor {number} ({place}, {change}) is not that mutant any more")
        elif mutant.verdict != "survived":
            problems.append(f"listed survivor {number} is {mutant.verdict} now")
    for mutant in mutants:
        if mutant.verdict == "survived" and mutant.number not in listed:
            problems.append(f"mutant {mutant.number} survived and is not listed: {mutant.place} {mutant.change}")
    return problems


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def write_lines(out, lines):
    with open(out / "lines.txt", "w") as output:
        output.write(f"{'place':<26} {'mutants':<32} text\n")
        for place, reason, text in lines:
            output.write(f"{place:<26} {reason:<32} {text[:70]}\n")


def short_run(run):
    return run[len("test="):] if run.startswith("test=") else run


def mutant_rows(mutants):
    rows = [f"{'number':>6}  {'place':<26} {'change':<60} {'verdict':<13} caught by"]
    for mutant in mutants:
        caught = " ".join(short_run(run) for run in mutant.caught_by())
        rows.append(f"{mutant.number:>6}  {mutant.place:<26} {mutant.change[:60]:<60} "
                    f"{mutant.verdict or 'not run':<13} {caught or mutant.detail}")
    return rows


def run_rows(bench, mutants):
    """Per run: mutants it caught, of those that went through it. With
    --stop-at-catch a mutant goes through the runs in the order given
    until one catches it, so 'of' counts the mutants that reached the
    run and 'alone' is not told."""
    stop = bench.args.stop_at_catch
    rows = [f"{'run':<20} {'caught':>7} {'of':>4} {'alone':>6} {'undecided':>10}"]
    for run in bench.runs:
        judged = [mutant for mutant in mutants if run in mutant.results]
        caught = [mutant for mutant in judged if mutant.results[run][0] == "fail"]
        alone = "-" if stop else len([mutant for mutant in caught if mutant.caught_by() == [run]])
        undecided = [mutant for mutant in judged if mutant.results[run][0] in ("timeout", "crash")]
        rows.append(f"{run:<20} {len(caught):>7} {len(judged):>4} {alone:>6} {len(undecided):>10}")
    return rows


def survivor_rows(mutants, listed):
    rows = []
    for mutant in mutants:
        if mutant.verdict != "survived":
            continue
        entry = listed.get(mutant.number)
        note = f"{entry[2]}: {entry[3]}" if entry else "not listed"
        rows.append(f"{mutant.number:>6}  {mutant.place:<26} {mutant.change}")
        rows.append(f"{'':>8}{note}")
    return rows or ["none"]


def main():
    parser = argparse.ArgumentParser(description="Single-change mutants of the lines that an RTL patch adds.")
    parser.add_argument("--design", required=True, help="design file naming the patched copy")
    parser.add_argument("--patch", required=True, help="RTL patch whose added lines are mutated")
    parser.add_argument("--build", default="build", help="folder that stands for build/ in the design file")
    parser.add_argument("--cells", nargs="*", default=[], help="models of the kit cells in the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compile", required=True, help="compile command, with {top}, {files} and {cache}")
    parser.add_argument("--run", required=True, help="run command, with {top}, {files}, {cache} and {plusargs}")
    parser.add_argument("--runs", default="", help="bench runs to use, such as 'test=irq'; all by default")
    parser.add_argument("--survivors", help="listed survivors: number, place, change, kind and reason")
    parser.add_argument("--jobs", type=int, default=4, help="mutants at once, and the cores they are held to")
    parser.add_argument("--timeout", type=float, default=120, help="seconds for one compile or one run")
    parser.add_argument("--stop-at-catch", action="store_true",
                        help="take a mutant through the runs in the order given only until one catches it")
    parser.add_argument("--list-only", action="store_true", help="write the mutant list and stop")
    args = parser.parse_args()

    start = time.monotonic()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    mutants = []
    header = []
    unmutated = []
    try:
        for path in [args.design, args.patch] + list(args.cells):
            if not Path(path).is_file():
                raise CannotRun(f"{path}: missing")
        design = json.loads(Path(args.design).read_text())
        rtl, bench_files = design_files(design, args.build)
        for path in bench_files:
            if not Path(path).is_file():
                raise CannotRun(f"{path}: missing")
        mutants, lines, duplicates = make_mutants(rtl, args.patch)
        write_lines(out, lines)
        listed = read_survivors(args.survivors)
        bench = Bench(args, design, rtl, bench_files)
        header = [f"patch      {args.patch}",
                  f"design     {args.design}",
                  f"bench      {' '.join(bench_files)}",
                  f"runs       {len(bench.runs)}: {' '.join(bench.runs)}"
                  + ("; a mutant stops at the first run that catches it" if args.stop_at_catch else ""),
                  f"lines      {len(lines)} added, {sum(1 for line in lines if 'mutant' in line[1])} with mutants"
                  f" ({out / 'lines.txt'})",
                  f"mutants    {len(mutants)}, after {duplicates} that repeat another or change nothing",
                  f"survivors  {args.survivors or 'none listed'}",
                  ""]
        print("\n".join(header), flush=True)
        if args.list_only:
            (out / "mutants.txt").write_text("\n".join(header + mutant_rows(mutants)) + "\n")
            print(f"{len(mutants)} mutants listed in {out / 'mutants.txt'}, none run")
            return 0

        # Every job, with the tool's own threads, stays on --jobs cores.
        cpus = sorted(os.sched_getaffinity(0))
        os.sched_setaffinity(0, cpus[-args.jobs:])
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            test_unmutated(bench, out, pool, unmutated)
            for mutant in pool.map(lambda mutant: test_mutant(bench, mutant, out), mutants):
                caught = " ".join(short_run(run) for run in mutant.caught_by())
                print(f"{mutant.number:>4} {mutant.verdict:<13} {mutant.place} {mutant.change}"
                      f"{': ' + caught if caught else ''}{': ' + mutant.detail if mutant.detail else ''}",
                      flush=True)
    except CannotRun as error:
        text = [f"cannot run: {error}", f"{len(mutants)} mutants, none judged: the check fails"]
        sections = ["Unmutated", *(unmutated or ["not run"]), "", "Mutants", *mutant_rows(mutants), ""]
        (out / "mutants.txt").write_text("\n".join(header + sections + text) + "\n")
        print("\n".join(text), file=sys.stderr)
        print(f"FAIL mutants of {args.patch}: cannot run ({out / 'mutants.txt'})")
        return 2

    problems = check_listing(mutants, listed)
    undecided = [mutant for mutant in mutants if mutant.verdict == "undecided"]
    count = {verdict: sum(1 for mutant in mutants if mutant.verdict == verdict)
             for verdict in ("caught", "survived", "not compiled", "undecided")}
    summary = (f"{len(mutants)} mutants: {count['caught']} caught, {count['survived']} survived "
               f"({sum(1 for mutant in mutants if mutant.verdict == 'survived' and mutant.number in listed)} listed), "
               f"{count['not compiled']} not compiled, {count['undecided']} undecided")
    sections = [
        "Unmutated", *unmutated,
        "", "Mutants", *mutant_rows(mutants),
        "", "Caught per run", *run_rows(bench, mutants),
        "", "Survivors", *survivor_rows(mutants, listed),
        "", "Not compiled",
        *([f"{mutant.number:>6}  {mutant.place:<26} {mutant.detail}" for mutant in mutants
           if mutant.verdict == "not compiled"] or ["none"]),
        "", "Undecided",
        *([f"{mutant.number:>6}  {mutant.place:<26} {mutant.detail}" for mutant in undecided] or ["none"]),
        "", *problems,
        f"wall time {time.monotonic() - start:.0f} s with {args.jobs} jobs",
        summary,
    ]
    (out / "mutants.txt").write_text("\n".join(header + sections) + "\n")
    print("\n".join(sections[sections.index("Caught per run"):]), flush=True)
    print(f"{'FAIL' if undecided or problems else 'PASS'} mutants of {args.patch}: {summary} ({out / 'mutants.txt'})")
    if undecided:
        return 2
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
