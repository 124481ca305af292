# =============================================================================
# icarus.py
# Icarus builds and runs of the own testbenches
# =============================================================================

import subprocess
from pathlib import Path

ROOT       = Path(__file__).resolve().parents[2]
SRAM_MODEL = ROOT / "tb" / "models" / "fakeram_256x64.v"

# Icarus reports these for every always_comb that reads part of a vector,
# and they change nothing in the result.
QUIET = ("sorry: constant selects", "sorry: ifnone with an edge-sensitive path")


class SimulationError(Exception):
    pass


def rtl_sources(level):
    return list(level.files) + [SRAM_MODEL]


def netlist_sources(netlist, models):
    cells = sorted(Path(models).glob("*.v"))
    if not cells:
        raise SimulationError(f"no cell models in {models}")
    return [Path(netlist)] + cells + [SRAM_MODEL]


def run(bench, top, sources, work, plusargs=(), timeout=1800, defines=None):
    """Compile the bench with the design and return what it prints."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    for source in sources:
        if not Path(source).is_file():
            raise SimulationError(f"missing source {source}")

    image = work / f"{top}.vvp"
    compile_command = ["iverilog", "-g2012", "-s", top, "-o", str(image)]
    compile_command += [f"-D{name}={value}" for name, value in (defines or {}).items()]
    compile_command += [str(bench)] + [str(source) for source in sources]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    messages = [line for line in result.stderr.splitlines() if not any(text in line for text in QUIET)]
    if result.returncode != 0:
        raise SimulationError("iverilog failed:\n" + "\n".join(messages[:20]))

    try:
        result = subprocess.run(["vvp", "-n", str(image)] + list(plusargs),
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"vvp ran over {timeout} s")
    (work / f"{top}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SimulationError(f"vvp exited with {result.returncode}, see {work / (top + '.log')}")
    return result.stdout
