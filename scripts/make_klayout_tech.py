#!/usr/bin/env python3
"""KLayout technology copy with fill layers"""

import re
import sys
from pathlib import Path

# Metal fill layers of sky130A, as the kit's Magic technology streams them
FILL_LAYERS = {
    "met1": "36/28",
    "met2": "41/28",
    "met3": "34/28",
    "met4": "51/28",
    "met5": "59/28",
}


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()

    # Append the fill entries to the LEF and DEF layer map
    entries = "".join(f";'{layer}.FILL : {number}'" for layer, number in FILL_LAYERS.items())
    pattern = re.compile(r"(<lefdef>.*?<layer-map>layer_map\(.*?)(\)</layer-map>)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + entries + match.group(2), text)
    if count != 1:
        sys.exit(f"make_klayout_tech: no LEF and DEF layer map in {source}")

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"make_klayout_tech: wrote {target} with {len(FILL_LAYERS)} fill layers")


if __name__ == "__main__":
    main()
