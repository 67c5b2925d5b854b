"""Merge Liberty files into one library for ABC.

The installed ABC keeps only the last of several libraries that it is given,
so the inverters and buffers of the first are lost and the mapped netlist is
wrong. The first file's header is kept, and every later file adds the
top-level groups (cells, table templates) whose type and name are new.
"""
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def top_level_statements(body):
    statements = []
    depth = 0
    start = 0
    index = 0
    in_string = False
    in_comment = False
    while index < len(body):
        char = body[index]
        if in_comment:
            if body.startswith("*/", index):
                in_comment = False
                index += 1
        elif in_string:
            if char == "\\":
                index += 1
            elif char == '"':
                in_string = False
        elif body.startswith("/*", index):
            in_comment = True
            index += 1
        elif char == '"':
            in_string = True
        elif char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                statements.append(body[start:index + 1])
                start = index + 1
        elif char == ";" and depth == 0:
            statements.append(body[start:index + 1])
            start = index + 1
        index += 1
    if depth != 0 or in_string or in_comment:
        raise ValueError("unbalanced library body")
    if body[start:].strip():
        statements.append(body[start:])
    return statements


def split_library(text, path):
    match = re.search(r"\blibrary\s*\(([^)]*)\)\s*\{", text)
    if not match:
        raise ValueError(f"{path}: no library group")
    end = text.rstrip().rfind("}")
    return text[:match.end()], top_level_statements(text[match.end():end]), text[end:]


def group_key(statement):
    match = re.match(r"\s*(?:/\*.*?\*/\s*)*(\w+)\s*\(([^)]*)\)\s*\{", statement, re.S)
    if not match:
        return None
    return match.group(1), match.group(2).strip().strip('"')


def main(output, inputs):
    head, statements, tail = split_library(read(inputs[0]), inputs[0])
    seen = {group_key(s) for s in statements if group_key(s)}
    cells = sum(1 for key in seen if key[0] == "cell")
    for path in inputs[1:]:
        _, more, _ = split_library(read(path), path)
        for statement in more:
            key = group_key(statement)
            if key is None or key in seen:
                continue
            seen.add(key)
            statements.append(statement)
            cells += key[0] == "cell"
    with open(output, "w") as stream:
        stream.write(head + "".join(statements) + "\n" + tail)
    print(f"merged {len(inputs)} libraries, {cells} cells, into {output}")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: merge_liberty.py OUTPUT INPUT...")
    main(sys.argv[1], sys.argv[2:])
