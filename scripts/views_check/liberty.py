# Liberty reader for the views check

import re


# Parse a Liberty file into nested groups
# Complex attributes such as voltage_map can repeat, so a list keeps each of them as well.
def read_liberty(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.finditer(r'([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*\{|\}|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;\n]*);?|'
                         r'([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*;', text)
    root = {"name": "root", "args": "", "attributes": {}, "complex": [], "groups": []}
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = {"name": token.group(1), "args": token.group(2).strip().strip('"'), "attributes": {}, "complex": [],
                     "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1]["attributes"][token.group(3)] = token.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"][token.group(5)] = token.group(6).strip()
            stack[-1]["complex"].append((token.group(5), token.group(6).strip()))
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def numbers(value):
    return [float(item) for item in value.replace('"', "").replace(",", " ").split()]


def pins_of(cell):
    for group in cell["groups"]:
        if group["name"] == "pin":
            yield group
        elif group["name"] == "bus":
            yield from (member for member in group["groups"] if member["name"] == "pin")


# Read one table: its indexes and its values as rows
def table_of(group):
    attributes = group["attributes"]
    index_1 = numbers(attributes["index_1"])
    index_2 = numbers(attributes["index_2"]) if "index_2" in attributes else None
    values = numbers(attributes["values"])
    if index_2 is None:
        rows = [values]
    else:
        rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def view_name(mode, corner):
    return f"demod_lane_{corner}.lib" if mode == "func" else f"demod_lane_{mode}_{corner}.lib"
