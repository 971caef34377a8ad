#!/usr/bin/env python3
# Escaped names that hold a bracket before their end (g_seed[2].u_seed_accumulator.jet_sum[4]_reg) are
# not found again when parasitics are read back, so their brackets become plain characters:
# g_seed_2.u_seed_accumulator.jet_sum_4_reg. A name that only ends in one index is left as it is.

import re
import sys

ESCAPED = re.compile(r"\\(\S*\]\S+)")


def plain(match):
    return "\\" + match.group(1).replace("[", "_").replace("]", "")


def main():
    path = sys.argv[1]
    text = open(path).read()
    names = set(ESCAPED.findall(text))
    renamed = ESCAPED.sub(plain, text)
    new_names = set(match.replace("[", "_").replace("]", "") for match in names)
    if len(new_names) != len(names):
        raise SystemExit("plain names would join two different names")
    clashes = [name for name in new_names if re.search(r"\\" + re.escape(name) + r"\s", text)]
    if clashes:
        raise SystemExit(f"plain name already in use: {clashes[0]}")
    open(path, "w").write(renamed)
    print(f"{len(names)} names made plain")


if __name__ == "__main__":
    main()
