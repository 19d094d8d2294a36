import json
import pathlib
import sys

source = pathlib.Path(sys.argv[1])
design = json.loads((source / "design.json").read_text())
prefix = source.as_posix() + "/"

design["files"] = [prefix + path for path in design["files"]]
design["inc"] = [prefix + path for path in design["inc"]]
bench = design["bench"]
bench["files"] = [prefix + path for path in bench["files"]]
bench["inc"] = [prefix + path for path in bench["inc"]]
bench["data"] = [prefix + path for path in bench["data"]]

# The bench reads its cases from tests/cases unless told otherwise.
bench["plusargs"] = [f"{args} +cases={prefix}tests/cases" for args in bench["plusargs"]]
design["spec"] = prefix + design["spec"]
design["model"] = prefix + design["model"]

json.dump(design, sys.stdout, indent=2)
print()
