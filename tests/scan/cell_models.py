"""usage: cell_models.py FOLDER"""

import os
import pathlib
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
# tap, fill and decap cells: modules without ports, for every threshold too
EMPTY_FILE = "empty.v"
THRESHOLDS = ["R", "L", "SL"]


def main():
    folder = pathlib.Path(sys.argv[1])
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("cell_models: FLOW_HOME is not set")
    source = pathlib.Path(flow_home) / "platforms/asap7/verilog/stdcell"
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    # The platform has models of the RVT cells only. LVT and SLVT cells have the same
    # function, so each file is copied with the names renamed; its primitives are
    # guarded by `ifdef and are defined once.
    for name in MODEL_FILES:
        path = source / name
        if not path.is_file():
            sys.exit(f"cell_models: missing {path}")
        text = path.read_text()
        for threshold in THRESHOLDS:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            target = folder / name.replace("_RVT_", f"_{threshold}VT_")
            target.write_text(renamed)
            written.append(target)
    empty = source / EMPTY_FILE
    if not empty.is_file():
        sys.exit(f"cell_models: missing {empty}")
    text = empty.read_text()
    for threshold in THRESHOLDS:
        target = folder / f"empty_{threshold}.v"
        target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
        written.append(target)
    print("\n".join(str(path) for path in written))


if __name__ == "__main__":
    main()
