"""usage: break_chain.py NETLIST COPY"""

import re
import sys

FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    flops = list(FLOP.finditer(text))
    if len(flops) < 2000:
        sys.exit(f"break_chain: only {len(flops)} scan flops")
    # the 1000th flop in the text takes its scan input from the 2000th, elsewhere in the chains
    victim, donor = flops[999], flops[1999]
    output = re.search(r"\.QN\((\\\S+\s|[^()]*?)\)", donor.group(2)).group(1).strip()
    body = victim.group(0)
    broken = re.sub(r"\.SI\((\\\S+\s|[^()]*?)\)", lambda _: f".SI({output} )", body, count=1)
    if broken == body:
        sys.exit("break_chain: no SI pin changed")
    open(target, "w").write(text[:victim.start()] + broken + text[victim.end():])
    print(f"break_chain: SI of {victim.group(1)} now reads QN of {donor.group(1)} ({output})")


if __name__ == "__main__":
    main()
