#!/usr/bin/env python3
"""Write simulation models of the kit's cells for every Vt flavour.

The platform ships behavioural models of the RVT cells only. LVT and SLVT
cells have the same function, so each RVT module is written again under the
LVT and SLVT names; timing is not modelled.
"""

import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model-dir", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.model_dir, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        sys.exit(f"cell_models: error: expected the five RVT model files in {args.model_dir}, found {len(sources)}")
    # empty modules of the tap and filler cells, which a netlist with physical cells still names
    physical = os.path.join(args.model_dir, "empty.v")
    if os.path.isfile(physical):
        sources.append(physical)
    text = "".join(open(path).read() + "\n" for path in sources)
    cells = re.findall(r"^\s*module\s+(\w+_ASAP7_75t_R)\b", text, re.M)
    if not cells:
        sys.exit("cell_models: error: no cell module in the models")
    flavours = [text]
    for suffix in ("L", "SL"):
        renamed = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", text)
        flavours.append(renamed)
    with open(args.out, "w") as handle:
        handle.write("\n".join(flavours))
    print(f"cell_models: {len(cells)} cells in three flavours from {len(sources)} files")


if __name__ == "__main__":
    main()
