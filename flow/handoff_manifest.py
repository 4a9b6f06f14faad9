import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser(
    description="Manifest of the hand-off views: each file with its view, corner and mode, its size and checksum, "
    "and the commit of the checkout that built it.")
parser.add_argument("--top", required=True)
parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIBERTY,RC",
                    help="a corner with its cell library's file name and its capacitance factor")
parser.add_argument("--mode", action="append", required=True, metavar="NAME", help="a mode with its own constraints")
parser.add_argument("--out", required=True)
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()


def fail(text):
    print(f"FAIL manifest: {text}")
    sys.exit(1)


def git(*words):
    try:
        return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(words)}: {error}")


corners = {}
for text in arguments.corner:
    name, _, rest = text.partition("=")
    library, _, factor = rest.partition(",")
    found = re.search(r"_(\d+)p(\d+)V_(m?\d+)C", library)
    if not found or not factor:
        fail(f"corner {text} has no voltage and temperature in its library name, or no capacitance factor")
    volts = f"{found.group(1)}.{found.group(2)} V"
    celsius = found.group(3).replace("m", "-") + " C"
    rc = "nominal RC" if float(factor) == 1 else f"capacitance x {float(factor):g}"
    corners[name] = f"{name} ({volts}, {celsius}, {rc})"
modes = arguments.mode
top = re.escape(arguments.top)

# view, corner and mode from the file's name
kinds = [
    (rf"{top}\.gds", "layout, merged with the cells and macros (the stream that sign-off checked)", None, None),
    (r"boundary\.txt", "shapes of the GDS beyond the die, by layer and edge, in um", None, None),
    (rf"{top}\.lef", "abstract", None, None),
    (rf"{top}\.v", "netlist of the final layout", None, None),
    (rf"{top}_pg\.v", "netlist of the final layout with supply pins", None, None),
    (rf"{top}_(\w+)\.spef", "parasitics", "corner", None),
    (rf"{top}_(\w+)_(\w+)\.lib", "timing model", "mode", "corner"),
    (rf"{top}_(\w+)\.sdc", "constraints, standalone", "mode", None),
]
rows = []
for path in arguments.files:
    name = os.path.basename(path)
    for pattern, view, first, second in kinds:
        found = re.fullmatch(pattern, name)
        if not found:
            continue
        values = dict(zip([key for key in (first, second) if key], found.groups()))
        corner = values.get("corner")
        mode = values.get("mode")
        if (corner and corner not in corners) or (mode and mode not in modes):
            continue
        break
    else:
        fail(f"{name} is no view that the manifest knows")
    digest = hashlib.sha256()
    with open(path, "rb") as view_file:
        for block in iter(lambda: view_file.read(1 << 20), b""):
            digest.update(block)
    rows.append((name, view, corners[corner] if corner else "every", mode or "every",
                 f"{os.path.getsize(path):,}", digest.hexdigest()[:16]))

described = git("describe", "--always", "--dirty", "--abbrev=12")
revision = git("rev-parse", "HEAD")
dirty = described.endswith("-dirty")
header = ("file", "view", "corner", "mode", "bytes", "sha256, first 16")
lines = [f"{arguments.top} hand-off views", "=" * len(f"{arguments.top} hand-off views"), "",
         f"Built by make handoff from commit {revision} ({described}) on "
         f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC"
         + (", with changes in the working tree that are not committed." if dirty else "."), "",
         ".. list-table::", "   :header-rows: 1", ""]
for row in [header] + rows:
    lines += [f"   {'*' if index == 0 else ' '} - {text}" for index, text in enumerate(row)]
with open(arguments.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"manifest: {len(rows)} views from {described} in {arguments.out}")
