#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py
# LVT and SLVT cell models from the kit's RVT models
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")

# The kit ships Verilog for its RVT cells only. The LVT and SLVT cells have
# the same functions under other names, so the models are renamed copies,
# written at run time outside the repository.


def blocks(text, keyword):
    pattern = re.compile(rf"^{keyword}\s+(\w+)\b.*?^end{keyword}\b", re.S | re.M)
    return [(found[1], found[0]) for found in pattern.finditer(text)]


# In a zero-delay run the clock tree is a chain of delta cycles, so a flop
# late in the tree could take the new value of one early in it. A small
# clock-to-output delay on every flop removes the race.
def delayed(body, delay_ns):
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
        outputs.update(name.strip() for name in declaration.split(","))
    def output_buffer(found):
        return f"{found[1]}buf #({delay_ns}) ({found[2]}," if found[2] in outputs else found[0]
    body, count = re.subn(r"^(\s*)buf\s*\(\s*(\w+)\s*,", output_buffer, body, flags=re.M)
    if count == 0:
        sys.exit(f"no output buffer to delay in {body.split()[1]}")
    return body


def masters_of(netlist):
    with open(netlist, errors="replace") as text:
        return set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text.read(), re.M))


def main():
    parser = argparse.ArgumentParser(description="Writes cell models of other threshold voltages from the kit's RVT models.")
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--suffix", action="append", required=True, help="cell name suffix to write, such as L or SL")
    parser.add_argument("--flop-delay-ns", default="0.02", help="clock-to-output delay of flops")
    parser.add_argument("--netlist", action="append", default=[],
                        help="fail unless every cell of this netlist has a model (repeatable)")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    primitives = {}
    modules = {}
    for path in sorted(glob.glob(os.path.join(options.kit, "asap7sc7p5t_*.v"))):
        with open(path, errors="replace") as text:
            source = text.read()
        for name, body in blocks(source, "primitive"):
            primitives.setdefault(name, body)
        for name, body in blocks(source, "module"):
            if name.endswith(KIT_SUFFIX):
                modules[name[:-len(KIT_SUFFIX)]] = body
    if not modules:
        sys.exit(f"{options.kit}: no cell models")

    written = set()
    parts = ["`timescale 1ns / 1ps", ""]
    parts.extend(body + "\n" for body in primitives.values())
    for suffix in options.suffix:
        for base, body in sorted(modules.items()):
            name = f"{base}_ASAP7_75t_{suffix}"
            body = body.replace(f"module {base}{KIT_SUFFIX}", f"module {name}", 1)
            if FLOP.match(base):
                body = delayed(body, options.flop_delay_ns)
            parts.append(body + "\n")
            written.add(name)

    for netlist in options.netlist:
        missing = sorted(masters_of(netlist) - written)
        if missing:
            sys.exit(f"no model for {len(missing)} cells of {netlist}: {', '.join(missing[:8])}")

    os.makedirs(os.path.dirname(os.path.abspath(options.output)), exist_ok=True)
    with open(options.output, "w") as text:
        text.write("\n".join(parts))
    print(f"{len(written)} cell models, {len(primitives)} primitives written to {options.output}")


if __name__ == "__main__":
    main()
