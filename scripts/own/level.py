# =============================================================================
# level.py
# Level of the design under check, from its description
# =============================================================================

import argparse
import importlib
import json
import os
import re
import shlex
import sys
from pathlib import Path

ROOT         = Path(__file__).resolve().parents[2]
DESCRIPTIONS = {"scamander": "design.json", "scamander_l4": "designs/scamander_l4.json"}
ID_BASE      = 0x5C10


class LevelError(Exception):
    pass


class Level:
    """Top module, lane count, RTL and cases of one level."""

    def __init__(self, name):
        if name not in DESCRIPTIONS:
            raise LevelError(f"level '{name}' is neither {' nor '.join(DESCRIPTIONS)}")
        self.name = name
        path = ROOT / DESCRIPTIONS[name]
        try:
            design = json.loads(path.read_text())
            self.top = design["top"]
            self.files = [ROOT / file for file in design["files"]]
            self.config = design["flow"]["config"]
            data = design["bench"]["data"]
            bench_defines = dict(define.split("=", 1) for define in design["bench"].get("defines", []))
        except (OSError, ValueError, KeyError, TypeError) as error:
            raise LevelError(f"cannot read the design description {path} ({error})")

        # The lane count is the default of LANES in the level's top source
        pattern = re.compile(r"^\s*module\s+" + re.escape(self.top) + r"\s*#\s*\(\s*parameter\s+int\s+LANES\s*=\s*(\d+)",
                             re.M)
        found = [(file, int(match.group(1))) for file in self.files if file.is_file()
                 for match in [pattern.search(file.read_text())] if match]
        if len(found) != 1:
            raise LevelError(f"{len(found)} sources of {path.name} define module {self.top} with a LANES default")
        self.top_file, self.lanes = found[0]
        self.id_value = ID_BASE + self.lanes
        for name, value in self.defines.items():
            if bench_defines.get(name, value) != value:
                raise LevelError(f"{path.name} gives the bench {name}={bench_defines[name]}, the level has {value}")

        # Workload case of the level's case set
        scripts = [ROOT / folder / "workload" / "script.hex" for folder in data]
        scripts = [script for script in scripts if script.is_file()]
        if len(scripts) != 1:
            raise LevelError(f"{len(scripts)} workload scripts in the case folders {', '.join(data)} of {path.name}")
        self.workload = scripts[0]
        cases = bench_defines.get("SCAMANDER_CASES", "").strip('"')
        if cases and ROOT / cases != self.workload.parents[1]:
            raise LevelError(f"{path.name} gives the bench the cases {cases}, the workload is {self.workload}")

    @property
    def defines(self):
        return {"SCAMANDER_TOP": self.top, "SCAMANDER_LANES": str(self.lanes)}

    def check_netlist(self, netlist):
        """Fail unless the netlist's first module is the level's top."""
        path = Path(netlist)
        if not path.is_file():
            raise LevelError(f"no netlist at {path}")
        with open(path) as stream:
            for line in stream:
                match = re.match(r"\s*module\s+(\\?\S+?)\s*[(;#]", line)
                if match:
                    if match.group(1) != self.top:
                        raise LevelError(f"{path} holds module {match.group(1)}, the level {self.name} is {self.top}")
                    return
        raise LevelError(f"{path} holds no module")

    def model(self):
        """The behavioural model, imported at the level's lane count."""
        if "scamander" in sys.modules:
            raise LevelError("the model was imported before its lane count was set")
        os.environ["SCAMANDER_LANES"] = str(self.lanes)
        model_folder = str(ROOT / "model")
        if model_folder not in sys.path:
            sys.path.insert(1, model_folder)
        try:
            module = importlib.import_module("scamander")
        except ValueError as error:
            raise LevelError(f"the model does not import at {self.lanes} lanes ({error})")
        if module.LANES != self.lanes or module.ID_VALUE != self.id_value:
            raise LevelError(f"the model runs {module.LANES} lanes with ID 0x{module.ID_VALUE:04X}, "
                             f"the level {self.name} has {self.lanes} and 0x{self.id_value:04X}")
        return module


def add_argument(parser):
    parser.add_argument("--level", required=True, choices=sorted(DESCRIPTIONS),
                        help="level whose top, lane count and cases are checked")


# Shell settings of a level for the broken-input scripts
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(DESCRIPTIONS))
    arguments = parser.parse_args()
    try:
        level = Level(arguments.level)
        other = Level(next(name for name in DESCRIPTIONS if name != level.name))
    except LevelError as error:
        print(f"level: {error}", file=sys.stderr)
        return 1
    settings = {"level_files": " ".join(str(file) for file in level.files), "level_top_file": str(level.top_file),
                "level_lanes": str(level.lanes), "other_level": other.name, "other_config": other.config}
    for name, value in settings.items():
        print(f"{name}={shlex.quote(value)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
