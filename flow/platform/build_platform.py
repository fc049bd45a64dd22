#!/usr/bin/env python3
"""Build the run-time ASAP7 platform from the installed kit, tightened for this block."""

import argparse
import os
import shutil
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    for needed in ("config.mk", "setRC.tcl", "fastroute.tcl", "lef/fakeregfile_128x64.lef"):
        if not (kit / needed).is_file():
            sys.exit(f"build_platform: {kit / needed} is missing")

    # COPY OF THE KIT
    staging = out.with_name(out.name + ".partial")
    shutil.rmtree(staging, ignore_errors=True)
    shutil.copytree(kit, staging, symlinks=False)

    # SETTINGS THAT ONLY TIGHTEN
    config = staging / "config.mk"
    text = config.read_text()
    marker = "# Dont use SC library based on CORNER selection"
    if marker not in text:
        sys.exit("build_platform: the kit's config.mk has changed shape; the tightening can't be placed")
    tighten = (HERE / "tighten.mk").read_text()
    config.write_text(text.replace(marker, tighten + "\n" + marker, 1))

    # PARASITICS AND ROUTING LAYERS
    shutil.copyfile(HERE / "layer_rc.tcl", staging / "setRC.tcl")
    shutil.copyfile(HERE / "routing_layers.tcl", staging / "fastroute.tcl")

    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    print(f"build_platform: {out} built from {kit}")


if __name__ == "__main__":
    main()
