#!/usr/bin/env python3
"""Write simulation models of the kit's LVT, SLVT and SRAM-Vt cells, renamed from its RVT models."""

import argparse
import os
import re
import sys
from pathlib import Path

# The kit ships behavioural models of its RVT cells only. The other flavours share their function,
# so their models are renamed copies, written into the build folder and never into the project.
MODULE = re.compile(r"^module\s.*?^endmodule\s*$", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    parser.add_argument("--models", default=str(default))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sources = sorted(Path(arguments.models).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(arguments.models) / "empty.v"]
    if len(sources) < 2 or not all(source.is_file() for source in sources):
        print(f"FAIL: no RVT cell models in {arguments.models}")
        sys.exit(1)
    modules = []
    for source in sources:
        modules.extend(MODULE.findall(source.read_text()))
    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)

    # Both grades' checks may write the models at once, so each file is written aside and renamed.
    partial = output.with_name(f"{output.name}.{os.getpid()}")
    with partial.open("w") as stream:
        stream.write("`timescale 1ns/10ps\n")
        for flavour in ("L", "SL", "SRAM"):
            for text in modules:
                stream.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}") + "\n")
    partial.replace(output)
    listing = output.with_suffix(".f")
    partial = listing.with_name(f"{listing.name}.{os.getpid()}")
    partial.write_text("".join(f"{source}\n" for source in sources) + f"{output}\n")
    partial.replace(listing)
    print(f"{output}: {3 * len(modules)} renamed models, listed with the RVT models in {listing}")


if __name__ == "__main__":
    main()
