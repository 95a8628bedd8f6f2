#!/usr/bin/env python3
"""Built solver cases of the bench patch against the reference model."""
import re
import sys

WORD_FIELDS = ("SINGULAR_BINS", "h1[0]", "h1[1]", "h1[2]", "h2[0]", "h2[1]", "h2[2]")
CALL = re.compile(r'^\+\s*build_case\((.*)\);\s*(//.*)?$')
LITERAL = re.compile(r"^(?:(\d+)?'([hHdDbBoO]))?([0-9a-fA-F_]+)$")
BASES = {"h": 16, "d": 10, "b": 2, "o": 8}


def literal(text):
    """Value of a SystemVerilog integer literal, or None where it is not one."""
    match = LITERAL.match(text.strip())
    if not match:
        return None
    size, base, digits = match.groups()
    try:
        value = int(digits.replace("_", ""), BASES[base.lower()] if base else 10)
    except ValueError:
        return None
    if size is not None and value >= 1 << int(size):
        return None
    return value if value < 1 << 32 else None


def patch_cases(path, errors):
    """Expected words of each build_case call that the patch adds."""
    cases = {}
    with open(path) as patch:
        for number, line in enumerate(patch, 1):
            if not line.startswith("+") or line.startswith("+++") or "build_case(" not in line:
                continue
            if re.match(r"^\+\s*task automatic build_case\(", line):
                continue
            match = CALL.match(line.rstrip("\n"))
            arguments = [part.strip() for part in match.group(1).split(",")] if match else []
            name = re.fullmatch(r'"(\w+)"', arguments[0]) if arguments else None
            if len(arguments) != 11 or not name:
                errors.append(f"{path}:{number}: build_case call not parsed: {line.strip()}")
                continue
            words = [literal(text) for text in arguments[4:]]
            if None in words:
                errors.append(f"{path}:{number}: {name.group(1)}: expected value not parsed: {', '.join(arguments[4:])}")
                continue
            if name.group(1) in cases:
                errors.append(f"{path}:{number}: {name.group(1)} is built twice")
            cases[name.group(1)] = words
    return cases


def model_cases(path, errors):
    """Words of each case that model/gen_compact_cases.py printed."""
    cases = {}
    with open(path) as output:
        for number, line in enumerate(output, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 9 or fields[1] != "SINGULAR_BINS" or not all(re.fullmatch(r"[0-9a-f]{8}", f) for f in fields[2:]):
                errors.append(f"{path}:{number}: model line not parsed: {line.strip()}")
                continue
            if fields[0] in cases:
                errors.append(f"{path}:{number}: {fields[0]} is printed twice")
            cases[fields[0]] = [int(field, 16) for field in fields[2:]]
    return cases


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_compact_cases.py PATCH MODEL_OUTPUT")
    patch_path, model_path = sys.argv[1:]
    errors = []
    expected = patch_cases(patch_path, errors)
    model = model_cases(model_path, errors)
    print(f"check_compact_cases: {len(expected)} built cases in {patch_path}, {len(model)} in {model_path}")

    # Compare case by case
    if not expected:
        errors.append(f"{patch_path}: no build_case call found")
    for name in sorted(set(expected) | set(model)):
        if name not in expected:
            errors.append(f"{name}: printed by the model, not built by {patch_path}")
            continue
        if name not in model:
            errors.append(f"{name}: built by {patch_path}, not printed by the model")
            continue
        misses = [f"{field} bench {bench:08x} model {value:08x}"
                  for field, bench, value in zip(WORD_FIELDS, expected[name], model[name]) if bench != value]
        if misses:
            errors.append(f"{name}: {', '.join(misses)}")
        else:
            print(f"check_compact_cases: {name} SINGULAR_BINS and six taps equal")

    for error in errors:
        print(f"check_compact_cases: FAIL {error}")
    if errors:
        sys.exit(f"check_compact_cases: {len(errors)} differences or unparsed values")
    print("check_compact_cases: every built case equals the model")


if __name__ == "__main__":
    main()
