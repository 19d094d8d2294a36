import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy an RTL module with one line changed and the module renamed.")
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--line", type=int, required=True, help="line number in the source, from 1")
parser.add_argument("--old", required=True, help="text that the line must hold exactly once")
parser.add_argument("--new", required=True)
parser.add_argument("--suffix", default="_mutant", help="appended to the module name")
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.readlines()

# CHANGED LINE
# The line is named by number and checked by text, so that an edit of the
# source stops the run instead of mutating something else.
if not 1 <= args.line <= len(lines):
    sys.exit(f"{args.source} has no line {args.line}")
target = lines[args.line - 1]
if target.count(args.old) != 1:
    sys.exit(f"{args.source}:{args.line} does not hold '{args.old}' exactly once: {target.rstrip()}")
lines[args.line - 1] = target.replace(args.old, args.new)

# MODULE NAME
declarations = [index for index, line in enumerate(lines) if re.match(r"module\s+\w+", line)]
if len(declarations) != 1:
    sys.exit(f"{args.source} must declare exactly one module")
index = declarations[0]
lines[index] = re.sub(r"module\s+(\w+)", lambda match: f"module {match.group(1)}{args.suffix}", lines[index], count=1)

with open(args.output, "w") as handle:
    handle.writelines(lines)
