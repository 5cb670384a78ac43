#!/usr/bin/env python3
"""Long processes of the bench moved to files compiled without optimization"""

import re
import sys
from pathlib import Path

# Verilator inlines every run's tasks into the bench's initial process, one
# coroutine of about 8 MB of C++. GCC takes about seven minutes to optimize
# it at -O1, and little simulation time is spent there.
LONG = 200_000
FUNCTION = re.compile(r"^(\w[^\n]*\)) \{\n.*?^\}\n", re.M | re.S)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: plain_process.py OBJ_FOLDER")
    folder = Path(sys.argv[1])
    sources = sorted(path for path in folder.glob("Vbench___024root__*.cpp") if "Slow" not in path.name)
    if not sources:
        sys.exit(f"plain_process.py: no Verilator output in {folder}")

    moved = []
    for source in sources:
        text = source.read_text(errors="surrogateescape")
        long = [match for match in FUNCTION.finditer(text)
                if match[1].startswith("VlCoroutine ") and len(match[0]) > LONG]
        if not long:
            continue

        # Prototypes of everything in the file, then the process itself
        prototypes = FUNCTION.sub(r"\1;\n", text)
        for number, match in enumerate(long):
            name = f"{source.stem}_process{number}"
            (folder / f"{name}.cpp").write_text(prototypes + match[0], errors="surrogateescape")
            text = text.replace(match[0], match[1] + ";\n")
            moved.append(name)
        source.write_text(text, errors="surrogateescape")

    with open(folder / "Vbench_classes.mk", "a") as rules:
        for name in moved:
            rules.write(f"VM_CLASSES_SLOW += {name}\n")
    print(f"plain_process.py: {len(moved)} processes compiled without optimization")


if __name__ == "__main__":
    main()
