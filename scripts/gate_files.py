#!/usr/bin/env python3
# ==============================================================================
# gate_files.py  File list of the bench on gate netlists
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "empty.v"]


def main():
    parser = argparse.ArgumentParser(description="Write the simulator's file list for the bench on gate netlists")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    (out / "cells").mkdir(parents=True, exist_ok=True)

    # The kit models RVT alone, so the LVT and SLVT cells get renamed copies.
    thresholds = set()
    for path in args.netlists:
        text = Path(path).read_text()
        if "/" in re.sub(r"//[^\n]*", "", text):
            print(f"MISS  {path}: a name holds '/', which the activity reader splits as a level")
            return 1
        thresholds |= set(re.findall(r"_ASAP7_75t_(R|L|SL)\b", text))
    models = []
    for threshold in sorted(thresholds):
        for name in KIT_MODELS:
            text = (Path(args.kit) / name).read_text()
            if threshold != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            model = out / "cells" / f"{threshold}_{name}"
            model.write_text(text)
            models.append(str(model))

    files = models + args.macros + args.netlists + args.bench
    (out / "files.f").write_text("\n".join(files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
