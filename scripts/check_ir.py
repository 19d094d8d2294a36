#!/usr/bin/env python3
import sys
import tomllib

NETS = ("VDD", "VSS")


# The keys of the power table may be spread over the included files.
def power_table(path):
    with open(path, "rb") as config_file:
        config = tomllib.load(config_file)
    table = dict(config.get("power", {}))
    if "include" in config:
        for key, value in power_table(config["include"]).items():
            table.setdefault(key, value)
    return table


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_ir.py CONFIG.toml")

    sources = power_table(sys.argv[1]).get("sources", {})
    for net in NETS:
        points = sources.get(net)
        if not points:
            sys.exit(f"FAIL ir_drop: {sys.argv[1]} gives no power.sources.{net}")
        for point in points:
            if len(point) != 3 or not isinstance(point[0], str):
                sys.exit(f"FAIL ir_drop: power.sources.{net} entry {point} is not [layer, x, y]")
            layer, x, y = point
            print(f"{net} {layer} {float(x):.3f} {float(y):.3f}")


if __name__ == "__main__":
    main()
