"""Bad input for the feed_points check: the grid's feed points with the first VSS point one M7 track (0.064 um) east."""
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
match = re.search(r'^(sources\.VSS = \[\["M7", )([0-9.]+)', text, re.M)
if not match:
    sys.exit(f"no VSS point in {source}")
moved = f"{float(match.group(2)) + 0.064:.3f}"
open(target, "w").write(text[:match.start(2)] + moved + text[match.end(2):])
