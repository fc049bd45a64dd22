#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Sign-off's own session scripts name the Liberty files that it timed and
# measured power with, its patched sequential libraries included.
SIGNOFF_SCRIPTS = {
    "SS": "timing/func/SS/sta.tcl",
    "FF": "timing/func/FF/sta.tcl",
    "TT": "power/power.tcl",
}
FLOW_VARIABLES = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES", "layer_rc": "SET_RC_TCL"}


def signoff_libraries(script):
    text = script.read_text()
    found = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.MULTILINE)
    if not found:
        raise ValueError(f"{script}: no 'set ::so::libs' line")
    files = re.findall(r'"([^"]+)"', found.group(1))
    if not files:
        raise ValueError(f"{script}: empty library list")
    return files


def flow_settings(config, platform, flow_home):
    command = ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile", f"FLOW_HOME={flow_home}",
               f"DESIGN_CONFIG={config}", f"PLATFORM_DIR={platform}", "WORK_HOME=/tmp/survey_print",
               "FLOW_VARIANT=print"] + [f"print-{name}" for name in FLOW_VARIABLES.values()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        values[name] = value.split()
    settings = {}
    for key, name in FLOW_VARIABLES.items():
        if not values.get(name):
            raise ValueError(f"can't read {name} from {config} with platform {platform}: "
                             f"{result.stderr.strip()[-300:]}")
        settings[key] = values[name]
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder")
    parser.add_argument("--flow-config", required=True)
    parser.add_argument("--platform", required=True, help="run-time platform folder of the flow")
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lines = []
        for key, script in SIGNOFF_SCRIPTS.items():
            lines.append(f"{key}: {' '.join(signoff_libraries(Path(args.signoff) / script))}")
        for key, files in flow_settings(Path(args.flow_config).resolve(), Path(args.platform).resolve(),
                                        args.flow_home).items():
            lines.append(f"{key}: {' '.join(files)}")
        missing = [name for line in lines for name in line.split()[1:] if not Path(name).is_file()]
        if missing:
            raise ValueError("missing " + " ".join(missing))
    except (OSError, ValueError) as error:
        print(f"libraries: FAIL {error}")
        return 1

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(f"# written by survey/libraries.py from {args.signoff} and {args.flow_config}\n"
                   + "\n".join(lines) + "\n")
    print(f"libraries: {len(lines)} lists written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
