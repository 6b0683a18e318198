#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "four_state_tb.sv"
PORTS = ["adc_bclk", "adc_fsync", "out_clk", "out_valid", "out_sync", "spi_miso",
         "lock", "irq", "bist_done", "bist_fail", "scan_out", "out_data"]
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
               "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
               "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_512x16_c2_bm_bist.v"]


class CheckError(Exception):
    pass


def run(command, folder, timeout, environment=None):
    """Output of a command, killing its whole process group on a time-out."""
    try:
        process = subprocess.Popen(command, cwd=folder, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
    except OSError as error:
        raise CheckError(f"{command[0]} did not start: {error}")
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    return process.returncode, output


def kit_models():
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
              kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              kit / "sg13g2_io" / "verilog" / "sg13g2_io.v"]
    models += [kit / "sg13g2_sram" / "verilog" / name for name in SRAM_MODELS]
    return models


def rtl_files():
    """RTL sources in compile order, with the design's include folders and defines."""
    design = ROOT / "design.json"
    if not design.exists():
        files = sorted((ROOT / "rtl").glob("*.sv"))
        package = ROOT / "rtl" / "drs_pkg.sv"
        return [package] + [path for path in files if path != package]
    try:
        with open(design) as stream:
            description = json.load(stream)
    except ValueError as error:
        raise CheckError(f"design.json: {error}")
    if not description.get("files"):
        raise CheckError("design.json lists no RTL files")
    defines = description.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    return ([f"+incdir+{ROOT / folder}" for folder in description.get("inc") or []]
            + [f"+define+{define}" for define in defines]
            + [ROOT / name for name in description["files"]])


def without_cells(netlist, patterns, folder):
    """A copy of a netlist without the instances of physical-only cells, which have no model."""
    text = netlist.read_text()
    for pattern in patterns:
        cell = re.escape(pattern).replace(r"\*", r"\S*").replace(r"\?", r"\S")
        text = re.sub(r"^\s*" + cell + r"\s+\S+\s*\([^;]*\)\s*;", "", text, flags=re.M)
    copy = folder / netlist.name
    copy.write_text(text)
    return copy


def run_case(name, design, simulator, cycles, timeout, drop_cells, out):
    sources = kit_models() + design + [BENCH]
    missing = [str(path) for path in sources if isinstance(path, Path) and not path.is_file()]
    if missing:
        raise CheckError("missing input " + ", ".join(missing))

    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    if name != "rtl":
        sources = kit_models() + [without_cells(design[0], drop_cells, folder), BENCH]
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))

    command = shlex.split(simulator) + ["-f", str(file_list), "--top", "four_state_tb", f"+cycles={cycles}"]
    log = folder / "simulation.log"
    returncode, output = run(command, folder, timeout)
    log.write_text(output)
    if returncode != 0:
        raise CheckError(f"simulator exited with {returncode}, see {log}")

    # BENCH RESULT
    counts = {}
    verdict = None
    for line in output.splitlines():
        if line.startswith("PORT "):
            match = re.fullmatch(r"PORT (\w+) (\d+) (\d+) (-?[\d.]+)", line.strip())
            if not match or match.group(1) not in PORTS:
                raise CheckError(f"unparsed bench line: {line}")
            if int(match.group(2)) != cycles:
                raise CheckError(f"bench checked {match.group(2)} cycles, not {cycles}")
            counts[match.group(1)] = (int(match.group(3)), float(match.group(4)))
        elif line.startswith("FOUR STATE "):
            if verdict is not None:
                raise CheckError(f"second verdict line: {line}")
            verdict = line.strip()
    missing = [port for port in PORTS if port not in counts]
    if missing:
        raise CheckError(f"bench gave no result for {', '.join(missing)}, see {log}")
    if verdict is None or not re.fullmatch(r"FOUR STATE (PASS|FAIL .*)", verdict):
        raise CheckError(f"bench gave no verdict, see {log}")

    unknown = {port: value for port, value in counts.items() if value[0] > 0}
    if (verdict == "FOUR STATE PASS") != (not unknown):
        raise CheckError(f"bench verdict '{verdict}' disagrees with its port counts")
    return unknown


def main():
    parser = argparse.ArgumentParser(
        description="Four-state reset check: no control output of drs_chip is X or Z after rst_n.")
    parser.add_argument("--simulator", required=True,
                        help="four-state simulator command; it gets -f FILES --top TOP +cycles=N")
    parser.add_argument("--netlist", action="append", default=[],
                        help="gate netlist to check as well (repeatable)")
    parser.add_argument("--no-rtl", action="store_true", help="check only the netlists")
    parser.add_argument("--drop-cells", action="append", default=None,
                        help="cell pattern left out of a netlist (default bondpad_*)")
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--out", default=str(ROOT / "build" / "scripts" / "four_state"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each simulation")
    options = parser.parse_args()
    if options.drop_cells is None:
        options.drop_cells = ["bondpad_*"]

    cases = []
    if not options.no_rtl:
        cases.append(("rtl", "rtl", rtl_files))
    for number, netlist in enumerate(options.netlist):
        path = Path(netlist).resolve()
        cases.append((f"netlist{number}", f"netlist {netlist}", lambda path=path: [path]))
    if not cases:
        print("four_state_reset: nothing to check")
        return 1

    failed = 0
    for name, label, design in cases:
        try:
            unknown = run_case(name, design(), options.simulator, options.cycles, options.timeout,
                               options.drop_cells, Path(options.out).resolve())
        except CheckError as error:
            print(f"four_state_reset {label}: ERROR {error}")
            failed += 1
            continue
        if unknown:
            detail = ", ".join(f"{port} ({count} cycles from {first:.1f} ns)"
                               for port, (count, first) in unknown.items())
            print(f"four_state_reset {label}: {len(unknown)} of {len(PORTS)} control outputs unknown "
                  f"after reset: {detail}: FAIL")
            failed += 1
        else:
            print(f"four_state_reset {label}: 0 of {len(PORTS)} control outputs unknown over "
                  f"{options.cycles} cycles after reset: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
