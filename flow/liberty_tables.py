import bisect
import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith('"'):
            yield ("string", token[1:-1])
        else:
            yield ("word" if token not in "{}();:," else token, token)


def parse(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        stream = list(tokens(handle.read()))
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(stream):
        kind, text = stream[position]
        if kind == "}":
            stack.pop()
            position += 1
            continue
        if kind == ";":
            position += 1
            continue
        following = stream[position + 1][0] if position + 1 < len(stream) else None
        if following == ":":
            value = stream[position + 2][1]
            stack[-1].attributes[text] = value
            position += 3
            continue
        if following == "(":
            args = []
            position += 2
            while stream[position][0] != ")":
                if stream[position][0] != ",":
                    args.append(stream[position][1])
                position += 1
            position += 1
            if position < len(stream) and stream[position][0] == "{":
                group = Group(text, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(text, args)
            continue
        raise ValueError(f"{path}: unexpected token {text!r}")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """An NLDM table of one or two indices, looked up as the timer does, extrapolating past the ends."""

    def __init__(self, group, templates):
        template = templates.get(group.name())
        variables = []
        indices = []
        for axis in (1, 2):
            index = group.attributes.get(f"index_{axis}")
            if index is None and template is not None:
                index = template.attributes.get(f"index_{axis}")
            if index is None:
                break
            indices.append(numbers(index[0]))
            variables.append(template.attributes.get(f"variable_{axis}") if template is not None else None)
        rows = [numbers(row) for row in group.attributes["values"]]
        self.variables = variables
        self.indices = indices
        if not indices:
            self.values = rows[0][0]
        elif len(indices) == 1:
            self.values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        else:
            self.values = rows

    @staticmethod
    def bracket(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    def lookup(self, **inputs):
        if not self.indices:
            return self.values
        points = [inputs[name] for name in self.variables]
        if len(self.indices) == 1:
            low, high, share = self.bracket(self.indices[0], points[0])
            return self.values[low] + share * (self.values[high] - self.values[low])
        low1, high1, share1 = self.bracket(self.indices[0], points[0])
        low2, high2, share2 = self.bracket(self.indices[1], points[1])
        first = self.values[low1][low2] + share2 * (self.values[low1][high2] - self.values[low1][low2])
        second = self.values[high1][low2] + share2 * (self.values[high1][high2] - self.values[high1][low2])
        return first + share1 * (second - first)

    def outside(self, **inputs):
        """True when a point lies off the table, so the value is extrapolated."""
        for name, index in zip(self.variables, self.indices):
            if inputs[name] < index[0] - 1e-6 or inputs[name] > index[-1] + 1e-6:
                return True
        return False


def library(path):
    root = parse(path)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    return libraries[0]


def templates(lib):
    return {group.name(): group for group in lib.find("lu_table_template")}
