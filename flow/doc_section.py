import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Puts a generated part into a document, between its comment lines '.. generated NAME' and "
    "'.. end of generated NAME'.")
parser.add_argument("document")
parser.add_argument("name")
parser.add_argument("part", help="file that holds the generated reStructuredText")
arguments = parser.parse_args()

lines = open(arguments.document).read().split("\n")
begin = [index for index, line in enumerate(lines) if re.match(rf"\.\. generated {re.escape(arguments.name)}(,|\s|$)", line)]
end = [index for index, line in enumerate(lines) if line == f".. end of generated {arguments.name}"]
if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
    print(f"FAIL doc section: {arguments.document} has no single part '{arguments.name}'")
    sys.exit(1)
part = open(arguments.part).read().strip("\n").split("\n")
lines[begin[0] + 1:end[0]] = [""] + part + [""]
with open(arguments.document, "w") as out:
    out.write("\n".join(lines))
print(f"doc section: {arguments.name} in {arguments.document}, {len(part)} lines")
