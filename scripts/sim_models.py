#!/usr/bin/env python3
"""Write the kit cell and macro models that the project's own simulations need."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files that name ICG cells")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")
    cells = os.path.join(kit, "stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    text = ["`timescale 1ns/1ps"]

    # Copy the fakeram models with a plain write and without timing checks
    for macro in ("fakeram7_2048x39", "fakeram7_256x32"):
        source = open(os.path.join(kit, macro + ".v")).read()
        fixed, count = re.subn(r"<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)\s*;", "<= wd_in;", source)
        if count != 1:
            sys.exit(f"sim_models: the write of {macro} was not found, so the model cannot be corrected")
        fixed = re.sub(r"\n\s*specify.*?endspecify", "\n", fixed, flags=re.S)
        text.append(fixed)

    # Copy the latch primitive and rename the regular ICG model for each threshold
    library = open(cells).read()
    primitive = re.search(r"^primitive altos_latch \(.*?^endprimitive", library, flags=re.S | re.M)
    if not primitive:
        sys.exit("sim_models: altos_latch not found in the kit's cell models")
    text.append(primitive.group(0))
    names = set()
    for path in args.rtl:
        names.update(re.findall(r"\b(ICGx\w+?_ASAP7_75t_(?:R|L|SL))\b", open(path).read()))
    for name in sorted(names):
        regular = re.sub(r"_(L|SL)$", "_R", name)
        body = re.search(rf"^module {regular} \(.*?^endmodule", library, flags=re.S | re.M)
        if not body:
            sys.exit(f"sim_models: no model of {regular}")
        model = re.sub(r"\n\s*specify.*?endspecify", "\n", body.group(0), flags=re.S)
        model = re.sub(r"\n\s*wire delayed_[^\n]*", "", model)
        model = model.replace("delayed_", "").replace(f"module {regular} ", f"module {name} ", 1)
        text.append(model)

    with open(args.output, "w") as handle:
        handle.write("\n\n".join(text) + "\n")
    print(f"sim_models: wrote {args.output} with {len(names)} clock gate cells")


if __name__ == "__main__":
    main()
