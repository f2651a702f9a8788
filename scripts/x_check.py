#!/usr/bin/env python3
# Unknown control outputs after reset

import argparse
import json
import os
import re
import sys

from design_files import CheckError, fail, progress, read_library, read_netlists
import simulation

TAG = "x check"
TITLE = "X CHECK"


def arguments():
    parser = argparse.ArgumentParser(description="Simulate the resets in four states and look for unknown "
                                                 "control outputs.")
    parser.add_argument("--design", required=True, help="design description that lists the RTL")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist to simulate in place of the RTL; more for the modules it instantiates")
    parser.add_argument("--package", action="append", default=[], help="RTL package that the testbench imports")
    parser.add_argument("--bench", required=True, help="testbench")
    parser.add_argument("--stimulus", required=True, help="reset sequence module of the testbench")
    parser.add_argument("--liberty", action="append", required=True, help="standard cell library")
    parser.add_argument("--macro-model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--simulator", required=True, help="simulator command with @TOP@ and @FILES@")
    parser.add_argument("--work", required=True, help="folder for the models and the log")
    parser.add_argument("--time-limit", type=int, default=1800, help="seconds before the run is stopped")
    return parser.parse_args()


def design_sources(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
        files = list(design["files"])
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    except (json.JSONDecodeError, KeyError, TypeError):
        raise CheckError(f"{path} lists no RTL files")
    if not files:
        raise CheckError(f"{path} lists no RTL files")
    return files


def defined_modules(paths):
    found = set()
    for path in paths:
        try:
            with open(path) as handle:
                found.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
    return found


def main():
    options = arguments()
    try:
        os.makedirs(options.work, exist_ok=True)
        library = read_library(TAG, options.liberty)
        macro_modules = defined_modules(options.macro_model)

        # Sources of the run and the kit cells they instantiate
        if options.netlist:
            netlist = read_netlists(TAG, options.netlist)
            masters = {instance.master for module in netlist.modules.values() for instance in module.instances}
            masters -= set(netlist.modules)
            sources = options.package + options.netlist
            progress(TAG, f"netlist run of {', '.join(options.netlist)}")
        else:
            sources = design_sources(options.design)
            masters = simulation.kit_cells(sources)
            progress(TAG, f"RTL run of the {len(sources)} files of {options.design}")
        models = os.path.join(options.work, "cells.v")
        missing = simulation.write_models(TAG, library, masters - macro_modules, models)
        if missing:
            raise CheckError(f"no model for {', '.join(missing)}")

        # Read the macro models in their functional form
        defines = os.path.join(options.work, "defines.v")
        with open(defines, "w") as handle:
            handle.write("`define FUNCTIONAL\n")
        files = [defines, models] + options.macro_model + sources + [options.stimulus, options.bench]
        code, lines = simulation.run(TAG, options.simulator, "x_check_tb", files, options.work,
                                     os.path.join(options.work, "simulation.log"), options.time_limit)
    except CheckError as error:
        fail(TAG, TITLE, str(error))

    # Judge the run from the log
    unknown = [line.split(": ", 1)[1] for line in lines if re.match(r"x check: .* is unknown at ", line)]
    summary = [line for line in lines if re.match(r"x check: \d+ samples of \d+ control outputs", line)]
    if code != 0:
        fail(TAG, TITLE, f"the simulator ended with exit code {code}")
    if not summary:
        fail(TAG, TITLE, "the log has no summary of the samples")
    if unknown:
        fail(TAG, TITLE, f"{len(unknown)} control outputs are unknown after reset, first {unknown[0]}")
    if "x check: every control output known" not in lines:
        fail(TAG, TITLE, "the testbench did not report every control output known")
    progress(TAG, summary[0].split(": ", 1)[1])
    print(f"{TITLE} PASS", flush=True)


if __name__ == "__main__":
    sys.exit(main())
