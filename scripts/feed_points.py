"""Feed points of the sign-off configuration against the grid's.

signoff reads the IR feed points from the [power] table of signoff/hix.toml, which holds a copy of the list
that flow/pdn.tcl writes for the grid that it built. This check fails unless both give the same points for
each supply net.
"""
import sys
import tomllib

check = "feed_points"


def fail(reason):
    print(f"CHECK {check} FAIL {reason}")
    sys.exit(1)


def points(path, table):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    for key in table:
        if key not in data:
            fail(f"no [{key}] table in {path}")
        data = data[key]
    sources = data.get("sources")
    if not isinstance(sources, dict):
        fail(f"no sources in {path}")
    found = {}
    for net in ("VDD", "VSS"):
        entries = sources.get(net)
        if not entries:
            fail(f"no sources.{net} in {path}")
        found[net] = set()
        for entry in entries:
            if len(entry) != 3 or not isinstance(entry[0], str):
                fail(f"sources.{net} in {path} has the entry {entry}")
            found[net].add((entry[0], round(float(entry[1]), 3), round(float(entry[2]), 3)))
    return found


if len(sys.argv) != 3:
    fail("usage: feed_points.py SIGNOFF_TOML GRID_SOURCES")
configured = points(sys.argv[1], ["power"])
built = points(sys.argv[2], [])
wrong = 0
for net in ("VDD", "VSS"):
    missing = sorted(built[net] - configured[net])
    extra = sorted(configured[net] - built[net])
    print(f"feed_points: {net} {len(built[net])} points in the grid, {len(configured[net])} in {sys.argv[1]}")
    for point in missing:
        print(f"feed_points: {net} point {point} of the grid is not in {sys.argv[1]}")
    for point in extra:
        print(f"feed_points: {net} point {point} of {sys.argv[1]} is not in the grid")
    wrong += len(missing) + len(extra)
print(f"FIGURE feed_points_differing {wrong}")
if wrong:
    fail(f"{wrong} feed points differ between {sys.argv[1]} and the grid's {sys.argv[2]}")
print(f"CHECK {check} PASS")
