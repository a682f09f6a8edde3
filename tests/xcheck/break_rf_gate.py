"""usage: break_rf_gate.py FOLDER RTL_FILES..

A planted fault for the four-state check of release 2.2's register-file clocks: the read gate of
cde_rf64x64 takes an enable that nothing drives, so its latch holds x and the pin stays unknown after
reset, as a gate behind an enable register without a reset would. Writes the copies to FOLDER and
prints their paths."""

import pathlib
import sys

TARGET = "cde_rf64x64.sv"
ENABLE = "    .en     (ren),\n"
BROKEN = "    .en     (ren_undriven),\n"
DECLARE = "  logic rclk_gated;\n"


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    broken = 0
    for name in sys.argv[2:]:
        source = pathlib.Path(name)
        text = source.read_text()
        if source.name == TARGET:
            if text.count(ENABLE) != 1 or text.count(DECLARE) != 1:
                sys.exit(f"break_rf_gate: no single read gate enable in {source}")
            text = text.replace(ENABLE, BROKEN).replace(DECLARE, DECLARE + "  logic ren_undriven;\n")
            broken += 1
        target = folder / source.name
        target.write_text(text)
        copies.append(str(target))
    if broken != 1:
        sys.exit(f"break_rf_gate: {TARGET} is not among the files")
    print(" ".join(copies))


if __name__ == "__main__":
    main()
