#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# A stage's inputs are its script and every project file that the script or
# the files it reads name, followed through Tcl and Python files. A named
# file that does not exist stops make.
REFERENCE = re.compile(r"(?<![\w/$.])((?:flow|constraints|scripts)/[\w/.-]+\.(?:tcl|py|txt|sdc|v|sv))")
IMPORT = re.compile(r"^\s*(?:import|from)\s+(\w+)")


def inputs(script):
    found = []
    pending = [Path(script)]
    while pending:
        path = pending.pop()
        if path in found:
            continue
        if not path.is_file():
            sys.exit(f"stage_inputs: {path} is named but does not exist")
        found.append(path)
        if path.suffix in (".tcl", ".py", ".sdc"):
            for line in path.read_text().splitlines():
                if line.lstrip().startswith("#"):
                    continue
                for name in REFERENCE.findall(line):
                    pending.append(Path(name))
                module = IMPORT.match(line) if path.suffix == ".py" else None
                if module and (path.parent / f"{module.group(1)}.py").is_file():
                    pending.append(path.parent / f"{module.group(1)}.py")
    return sorted(str(path) for path in found)


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: stage_inputs.py SCRIPT...")
    names = []
    for script in sys.argv[1:]:
        names += [name for name in inputs(script) if name not in names]
    print(" ".join(names))
