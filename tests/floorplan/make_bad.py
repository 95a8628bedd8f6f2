#!/usr/bin/env python3
"""Bad inputs for the floorplan check."""
import re
import sys


def main():
    placed, settings, folder = sys.argv[1:4]

    # Turn u_corr_pow to MY, so that its pins face the core's east edge
    with open(placed) as source:
        text = source.read()
    turned, count = re.subn(r"(- u_corr_pow\.u_macro fakeram_256x128 \+ \w+ \( -?\d+ -?\d+ \)) N ;", r"\1 FN ;", text)
    if count != 1:
        sys.exit(f"make_bad: u_corr_pow in R0 is not in {placed}")
    with open(f"{folder}/teaberry_orx.def", "w") as out:
        out.write(turned)

    # Let signals route up to M9
    with open(settings) as source:
        text = source.read()
    widened, count = re.subn(r"^(export MAX_ROUTING_LAYER\s*=\s*)M7\s*$", r"\1M9", text, flags=re.M)
    if count != 1:
        sys.exit(f"make_bad: MAX_ROUTING_LAYER = M7 is not in {settings}")
    with open(f"{folder}/config.mk", "w") as out:
        out.write(widened)
    print(f"make_bad: {folder} holds u_corr_pow turned to MY and signals up to M9")


if __name__ == "__main__":
    main()
