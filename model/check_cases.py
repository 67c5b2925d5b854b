#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from case_files import case_texts, read_case
from make_cases import CASES, CASES_FOLDER, generate
from sre_model import ModelError, search


def first_difference(expected, found):
    expected_lines = expected.splitlines()
    found_lines = found.splitlines()
    for number, (left, right) in enumerate(zip(expected_lines, found_lines), 1):
        if left != right:
            return f"line {number}: expected {left!r}, found {right!r}"
    return f"expected {len(expected_lines)} lines, found {len(found_lines)}"


def check_case(folder):
    errors = []

    # Model run on the stored inputs
    try:
        config, records = read_case(folder)
        texts = case_texts(config, records, search(config, records))
    except ModelError as error:
        return [f"model: {error}"]
    for file_name in ("result.hex", "phases.hex"):
        path = folder / file_name
        found = path.read_text() if path.exists() else ""
        if found != texts[file_name]:
            errors.append(f"{file_name} differs from the model run, {first_difference(texts[file_name], found)}")

    # Regeneration from the generator
    if folder.name not in CASES:
        errors.append("no generator for this case")
        return errors
    for file_name, text in generate(folder.name, config.engines).items():
        path = folder / file_name
        found = path.read_text() if path.exists() else ""
        if found != text:
            errors.append(f"{file_name} differs from the generator, {first_difference(text, found)}")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check the bench cases against the reference model and their generator.")
    parser.add_argument("--cases", type=Path, default=CASES_FOLDER, help="folder of the case folders")
    arguments = parser.parse_args()

    folders = sorted(path for path in arguments.cases.iterdir() if path.is_dir())
    failed = 0
    for folder in folders:
        errors = check_case(folder)
        print(f"{folder.name:10s} {'FAIL' if errors else 'ok'}")
        for error in errors:
            print(f"    {error}")
        failed += bool(errors)

    missing = sorted(set(CASES) - {folder.name for folder in folders})
    for name in missing:
        print(f"{name:10s} FAIL")
        print("    case folder missing")
    failed += len(missing)

    total = len(folders) + len(missing)
    print(f"{total - failed} of {total} cases pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
