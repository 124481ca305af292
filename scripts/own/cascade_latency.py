#!/usr/bin/env python3
# =============================================================================
# cascade_latency.py
# Cascade latency in enabled edges, measured in simulation
# =============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import icarus  # noqa: E402

BENCH = Path(__file__).resolve().parent / "cascade_latency_tb.sv"
LIMIT = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="simulate this netlist; without it, the RTL")
    parser.add_argument("--models")
    parser.add_argument("--rtl", nargs="*", help="RTL files in place of design.json's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--figure", required=True)
    arguments = parser.parse_args()

    figure = Path(arguments.figure)
    view = "netlist" if arguments.netlist else "RTL"

    def fail(message):
        print(f"FAIL  {message}")
        figure.write_text(f"cascade_latency: FAIL, {message}\n")
        print("cascade_latency: FAIL")
        return 1

    try:
        if arguments.netlist:
            sources = icarus.netlist_sources(arguments.netlist, arguments.models)
        elif arguments.rtl:
            sources = [Path(name) for name in arguments.rtl] + [icarus.SRAM_MODEL]
        else:
            sources = icarus.rtl_sources()
        output = icarus.run(BENCH, "cascade_latency_tb", sources, arguments.work)
    except icarus.SimulationError as error:
        return fail(f"simulation of the {view} did not run ({str(error).splitlines()[0]})")

    latencies = []
    for line in output.splitlines():
        fields = line.split()
        if fields[:2] == ["LATENCY", "beat"]:
            print(f"      {line}")
            if fields[4] == "lost":
                return fail(f"beat {fields[3]} never reached csc_out in the {view}")
            latencies.append(int(fields[4]))
    if "LATENCY DONE" not in output or not latencies:
        return fail(f"the {view} bench ended early")

    worst = max(latencies)
    message = (f"{worst} enabled edges from csc_in to csc_out, middle role, "
               f"{len(latencies)} beats under a random enable in the {view}, limit {LIMIT}")
    if worst > LIMIT:
        return fail(message)
    figure.write_text(f"cascade_latency: pass, {message}\n")
    print(f"ok    {message}")
    print("cascade_latency: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
