"""Liberty reading for the hand-off checks"""

import bisect
import re
from pathlib import Path

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name() == name)]


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group()
        if word.isspace() or word == "\\\n" or word.startswith("/*"):
            continue
        yield word[1:-1] if word.startswith('"') else word


def parse(text):
    """The library group of a Liberty text."""
    words = list(tokens(text))
    position = 0

    def expect(word):
        nonlocal position
        if position >= len(words) or words[position] != word:
            found = words[position] if position < len(words) else "end of file"
            raise LibertyError(f"expected '{word}' at token {position}, found '{found}'")
        position += 1

    def body(group):
        nonlocal position
        while position < len(words) and words[position] != "}":
            kind = words[position]
            position += 1
            if position < len(words) and words[position] == ":":
                position += 1
                value = []
                while position < len(words) and words[position] != ";":
                    value.append(words[position])
                    position += 1
                expect(";")
                group.attributes[kind] = " ".join(value)
                continue
            expect("(")
            args = []
            while position < len(words) and words[position] != ")":
                if words[position] != ",":
                    args.append(words[position])
                position += 1
            expect(")")
            if position < len(words) and words[position] == "{":
                position += 1
                child = Group(kind, args)
                body(child)
                expect("}")
                group.groups.append(child)
            else:
                group.complex.setdefault(kind, []).append(args)
                if position < len(words) and words[position] == ";":
                    position += 1

    root = Group("root", [])
    body(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"expected one library group, found {len(libraries)}")
    return libraries[0]


def read_library(path):
    path = Path(path)
    if not path.is_file():
        raise LibertyError(f"missing {path}")
    return parse(path.read_text())


def numbers(args):
    return [float(value) for arg in args for value in arg.replace("\\", "").split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear interpolation along one axis, extrapolated past its ends as a timer does."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


class Library:
    def __init__(self, path):
        self.group = read_library(path)
        self.templates = {group.name(): group for group in self.group.find("lu_table_template")}
        cells = self.group.find("cell")
        if len(cells) != 1:
            raise LibertyError(f"expected one cell in {path}, found {len(cells)}")
        self.cell = cells[0]
        self.pins = {}
        for group in self.cell.groups:
            for pin in [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []:
                self.pins[pin.name()] = pin

    def pin(self, name):
        if name not in self.pins:
            raise LibertyError(f"no pin {name} in cell {self.cell.name()}")
        return self.pins[name]

    def table_value(self, table, point):
        """Value of a table group at a point given by variable name."""
        if "values" not in table.complex:
            raise LibertyError(f"table {table.kind} has no values")
        rows = [numbers([row]) for row in table.complex["values"][0]]
        template = self.templates.get(table.name())
        variables = []
        for axis in ("1", "2"):
            if template is None or f"variable_{axis}" not in template.attributes:
                break
            index = table.complex.get(f"index_{axis}") or template.complex.get(f"index_{axis}")
            if not index:
                raise LibertyError(f"template {table.name()} has no index_{axis}")
            variable = template.attributes[f"variable_{axis}"]
            if variable not in point:
                raise LibertyError(f"no value given for {variable}")
            variables.append((numbers(index[0]), point[variable]))
        if not variables:
            if len(rows) != 1 or len(rows[0]) != 1:
                raise LibertyError(f"scalar table {table.kind} holds {sum(map(len, rows))} values")
            return rows[0][0]
        if len(variables) == 1:
            axis, at = variables[0]
            flat = [value for row in rows for value in row]
            if len(flat) != len(axis):
                raise LibertyError(f"table {table.kind} holds {len(flat)} values for {len(axis)} points")
            return interpolate(axis, flat, at)
        (first_axis, first_at), (second_axis, second_at) = variables
        if len(rows) != len(first_axis) or any(len(row) != len(second_axis) for row in rows):
            raise LibertyError(f"table {table.kind} does not fit its {len(first_axis)} x {len(second_axis)} points")
        along_second = [interpolate(second_axis, row, second_at) for row in rows]
        return interpolate(first_axis, along_second, first_at)
