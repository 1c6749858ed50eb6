# =====================================================================
# netlist_cells.py  Instance counts of a structural Verilog netlist
# =====================================================================
"""Count the leaf instances of a structural Verilog netlist by master.

A module defined in the netlist is expanded wherever it is placed, so
the counts are those of the flattened top. Every other master is a leaf
(a standard cell, a macro or a partition without its own netlist). A
statement that is neither a declaration nor a module instance raises
InputError, as do instance arrays, which no flow here writes.
"""

import collections
import re


class InputError(Exception):
    pass


TOKEN = re.compile(r"""
      (?P<space>\s+)
    | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*(?!\)).*?\*\))
    | (?P<open_comment>/\*|\(\*(?!\)))
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<string>"(?:\\.|[^"\\\n])*")
    | (?P<symbol>.)
""", re.S | re.X)

DECLARATIONS = {
    "input", "output", "inout", "wire", "tri", "tri0", "tri1", "wand", "wor",
    "reg", "supply0", "supply1", "assign", "parameter", "localparam", "defparam",
}

BEHAVIOURAL = {
    "always", "always_ff", "always_comb", "always_latch", "initial", "final", "generate",
    "genvar", "function", "task", "begin", "if", "for", "case", "integer", "logic", "specify",
}


# ---------------------------------------------------------------------
# Tokens and statements
# ---------------------------------------------------------------------
def statements(text, path):
    """Yield (line, tokens) for each statement; endmodule stands alone."""
    lines = LineCounter(text)
    tokens = []
    start = None
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "open_comment":
            raise InputError(f"{path}:{lines.at(match.start())}: comment or attribute never closed")
        value = match.group()
        if kind == "name" and value == "endmodule":
            if tokens:
                raise InputError(f"{path}:{lines.at(start)}: statement without ';' before endmodule")
            yield lines.at(match.start()), [value]
            continue
        if start is None:
            start = match.start()
        if kind == "symbol" and value == ";":
            yield lines.at(start), tokens
            tokens = []
            start = None
            continue
        tokens.append(value)
    if tokens:
        raise InputError(f"{path}:{lines.at(start)}: statement without ';' at the end of the file")


class LineCounter:
    """Line numbers of positions taken in rising order."""

    def __init__(self, text):
        self.text = text
        self.position = 0
        self.line = 1

    def at(self, position):
        self.line += self.text.count("\n", self.position, position)
        self.position = position
        return self.line


def skip_group(tokens, index, opening, closing, where):
    """Index just past the group that opens at tokens[index]."""
    depth = 0
    while index < len(tokens):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise InputError(f"{where}: '{opening}' never closed")


def is_identifier(token):
    return token.startswith("\\") or re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", token) is not None


# ---------------------------------------------------------------------
# Instance statements
# ---------------------------------------------------------------------
def instance_names(tokens, where):
    """Names placed by MASTER [#(..)] NAME (..) [, NAME (..)] .."""
    index = 1
    if index < len(tokens) and tokens[index] == "#":
        if index + 1 >= len(tokens) or tokens[index + 1] != "(":
            raise InputError(f"{where}: '#' without a parameter list")
        index = skip_group(tokens, index + 1, "(", ")", where)
    names = []
    while True:
        if index >= len(tokens) or not is_identifier(tokens[index]):
            raise InputError(f"{where}: no instance name after {tokens[0]}")
        name = tokens[index]
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            raise InputError(f"{where}: instance array {name} is not supported")
        if index >= len(tokens) or tokens[index] != "(":
            raise InputError(f"{where}: instance {name} has no connection list")
        index = skip_group(tokens, index, "(", ")", where)
        names.append(name)
        if index == len(tokens):
            return names
        if tokens[index] != ",":
            raise InputError(f"{where}: unexpected '{tokens[index]}' after instance {name}")
        index += 1


def read_modules(path):
    """Module name -> Counter of master -> instances placed directly."""
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"netlist {path}: {error}")

    modules = {}
    current = None
    for line, tokens in statements(text, path):
        where = f"{path}:{line}"
        keyword = tokens[0]
        if keyword in ("module", "macromodule"):
            if current is not None:
                raise InputError(f"{where}: module inside module {current}")
            if len(tokens) < 2 or not is_identifier(tokens[1]):
                raise InputError(f"{where}: module without a name")
            current = tokens[1]
            if current in modules:
                raise InputError(f"{where}: module {current} defined twice")
            modules[current] = collections.Counter()
        elif keyword == "endmodule":
            if current is None:
                raise InputError(f"{where}: endmodule without module")
            current = None
        elif current is None:
            raise InputError(f"{where}: statement outside a module")
        elif keyword in DECLARATIONS:
            continue
        elif is_identifier(keyword) and keyword not in BEHAVIOURAL:
            modules[current][keyword] += len(instance_names(tokens, where))
        else:
            raise InputError(f"{where}: not a structural statement: {' '.join(tokens[:4])}")
    if current is not None:
        raise InputError(f"netlist {path}: module {current} has no endmodule")
    if not modules:
        raise InputError(f"netlist {path}: no module")
    return modules


# ---------------------------------------------------------------------
# Flattened counts
# ---------------------------------------------------------------------
def choose_top(modules, path, top=None):
    if top is not None:
        if top not in modules:
            raise InputError(f"netlist {path}: no module {top}")
        return top
    placed = {master for counts in modules.values() for master in counts}
    tops = [name for name in modules if name not in placed]
    if len(tops) != 1:
        raise InputError(f"netlist {path}: {len(tops)} top modules ({', '.join(tops)}), name one")
    return tops[0]


def leaf_counts(path, top=None):
    """(top module, Counter of leaf master -> instances in the flattened top)."""
    modules = read_modules(path)
    top = choose_top(modules, path, top)
    totals = collections.Counter()

    def expand(name, factor, stack):
        if name in stack:
            raise InputError(f"netlist {path}: module {name} places itself")
        for master, count in modules[name].items():
            if master in modules:
                expand(master, factor * count, stack + [name])
            else:
                totals[master] += factor * count

    expand(top, 1, [])
    if not totals:
        raise InputError(f"netlist {path}: module {top} places no cell")
    return top, totals
