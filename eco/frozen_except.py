#!/usr/bin/env python3
import re
import sys
import tomllib

MARKER = "    # cells removed and registers added by the patch"


def fail(text):
    print(f"CHECK eco1_frozen FAIL {text}")
    sys.exit(1)


def section(lines, title):
    names = []
    inside = False
    for line in lines:
        if line == title:
            inside = True
            continue
        if inside and not line.strip():
            break
        if inside and line.startswith("  ") and not line.startswith("      "):
            names.append(line.split()[0].replace("\\[", "[").replace("\\]", "]"))
    if not inside:
        fail(f"the patch report has no section '{title}'")
    return names


# A cell that one round adds and a later round removes was never in the start database, so it is no exception.
def from_reports(paths):
    removed, registers, added = set(), set(), set()
    for path in paths:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        removed |= set(section(lines, "cells removed")) - added - registers
        registers |= set(section(lines, "registers added"))
        added |= set(section(lines, "cells added"))
    return sorted(removed) + sorted(registers)


# With --write the exception list of the configuration is rewritten from the report.
def write(config, names):
    with open(config) as handle:
        text = handle.read()
    rows = [MARKER]
    for start in range(0, len(names), 4):
        rows.append("    " + " ".join(f'"{name}",' for name in names[start:start + 4]))
    listing = "except = [\n" + "\n".join(rows) + "\n]"
    text, count = re.subn(r"except = \[\n.*?\n\]", lambda match: listing, text, flags=re.S)
    if count != 1:
        fail(f"{config} has no except list to rewrite")
    with open(config, "w") as handle:
        handle.write(text)
    print(f"eco1_frozen: {len(names)} exceptions written to {config}")


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--write"]
    if len(arguments) < 2:
        fail("usage: frozen_except.py [--write] CONFIG PATCH_REPORT...")
    config, reports = arguments[0], arguments[1:]
    names = from_reports(reports)
    if "--write" in sys.argv:
        write(config, names)
        return
    try:
        with open(config, "rb") as handle:
            frozen = tomllib.load(handle).get("frozen", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config}: {error}")
    listed = frozen.get("except")
    if listed is None:
        fail(f"{config} has no [frozen] except list")
    missing = sorted(set(names) - set(listed))
    extra = sorted(set(listed) - set(names))
    print(f"eco1_frozen: {len(names)} cells removed and registers added in the reports, {len(listed)} exceptions listed")
    print(f"FIGURE eco1_frozen_exceptions {len(listed)}")
    if missing or extra:
        fail(f"the exceptions differ from the patch: {len(missing)} not listed (first {missing[:3]}), "
             f"{len(extra)} listed but not in the report (first {extra[:3]})")
    print("CHECK eco1_frozen PASS")


if __name__ == "__main__":
    main()
