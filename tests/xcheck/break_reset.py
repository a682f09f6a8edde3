"""usage: break_reset.py FOLDER RTL_FILES.."""

import pathlib
import re
import sys

# pend_valid holds its value while idle, so without its reset an x reaches out_valid
TARGET = "cde_oro.sv"
RESET_LINE = re.compile(r"^ {6}pend_valid <= 1'b0;\n", re.M)


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    removed = 0
    for name in sys.argv[2:]:
        source = pathlib.Path(name)
        text = source.read_text()
        if source.name == TARGET:
            # at this indent the line stands only under if (rst)
            text, count = RESET_LINE.subn("", text)
            if count != 1:
                sys.exit(f"break_reset: no single reset of pend_valid in {source}")
            removed += 1
        target = folder / source.name
        target.write_text(text)
        copies.append(str(target))
    if removed != 1:
        sys.exit(f"break_reset: {TARGET} is not among the files")
    print(" ".join(copies))


if __name__ == "__main__":
    main()
