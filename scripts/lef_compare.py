#!/usr/bin/env python3
"""Pins and outline of one block abstract against another's."""
import re
import sys


def fail(message):
    print(f"lef_compare: {message}")
    print("LEF COMPARE FAIL")
    sys.exit(1)


def read_abstract(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.S | re.M)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if size is None:
        fail(f"{path} gives no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", body, re.S | re.M):
        lines = [line.split() for line in pin_body.splitlines() if line.strip()]
        pins[pin] = [" ".join(words) for words in lines]
    if not pins:
        fail(f"{path} has no pins")
    return name, size.groups(), origin.groups() if origin else ("0", "0"), pins


reference_path, candidate_path = sys.argv[1:3]
reference = read_abstract(reference_path)
candidate = read_abstract(candidate_path)
misses = []

# Outline
for label, index in (("macro name", 0), ("size", 1), ("origin", 2)):
    if reference[index] != candidate[index]:
        misses.append(f"{label}: {reference[index]} against {candidate[index]}")

# Pins, each with its direction, use and every shape
reference_pins, candidate_pins = reference[3], candidate[3]
for pin in sorted(set(reference_pins) - set(candidate_pins)):
    misses.append(f"pin {pin} missing")
for pin in sorted(set(candidate_pins) - set(reference_pins)):
    misses.append(f"pin {pin} added")
for pin in sorted(set(reference_pins) & set(candidate_pins)):
    if reference_pins[pin] != candidate_pins[pin]:
        misses.append(f"pin {pin} differs")

print(f"lef_compare: {len(reference_pins)} pins and the outline of {candidate_path} against {reference_path}")
for miss in misses[:20]:
    print(f"lef_compare: {miss}")
if misses:
    print(f"lef_compare: {len(misses)} differences")
    print("LEF COMPARE FAIL")
    sys.exit(1)
print("LEF COMPARE PASS")
